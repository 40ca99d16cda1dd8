# sourced after a stage has read the SDC named in SDC: fails on any warning
# when the SDC is read again, a name that matches nothing among them, and on
# any finding of check_setup
proc check_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    error "check_constraints: $sdc: $message"
  }
  set warnings [regexp -all -inline -line {^.*WARNING.*$} $text]
  if {[llength $warnings]} {
    error "check_constraints: $sdc gives [llength $warnings] warnings\n[join $warnings \n]"
  }

  utl::teeStringBegin
  set clean [check_setup -verbose]
  set text [utl::teeStringEnd]
  if {!$clean} {
    error "check_constraints: check_setup on $sdc is not clean\n$text"
  }
  puts "check_constraints: $sdc matches the design and check_setup is clean"
}

check_constraints $::env(SDC)
