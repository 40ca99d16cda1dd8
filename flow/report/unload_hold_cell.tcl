read_db $::env(INPUT)

# the first hold cell that hold repair named gets its output moved onto a net of its own with no load
set block [ord::get_db_block]
set chosen ""
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} {
    set chosen $inst
    break
  }
}
if {$chosen eq ""} {
  error "no hold cell in $::env(INPUT)"
}
set net [odb::dbNet_create $block hold_census_unloaded]
foreach iterm [$chosen getITerms] {
  if {[$iterm getIoType] eq "OUTPUT"} {
    $iterm disconnect
    $iterm connect $net
  }
}
write_db $::env(OUTPUT)
puts "[$chosen getName] drives net [$net getName] alone"
