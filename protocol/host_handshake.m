type
  id_t : 0..1;
  count_t : 0..2;
  fabric_state_t : enum { F_IDLE, F_WAIT, F_REQ, F_OKAY, F_ERROR1, F_ERROR2 };
  core_state_t : enum { C_IDLE, C_ACCESS, C_ACK };

var
  -- fabric domain
  f_reset : boolean;
  f_state : fabric_state_t;
  f_req : boolean;
  f_bundle : id_t;
  f_ack_1 : boolean;
  f_ack_2 : boolean;
  f_ready_1 : boolean;
  f_ready_2 : boolean;

  -- core domain
  c_reset : boolean;
  c_state : core_state_t;
  c_ack : boolean;
  c_armed : boolean;
  c_ready : boolean;
  c_rdata : id_t;
  c_req_1 : boolean;
  c_req_2 : boolean;
  c_frst_1 : boolean;
  c_frst_2 : boolean;

  -- bus master and bookkeeping
  m_busy : boolean;
  m_id : id_t;
  done : array [id_t] of count_t;
  hit : array [id_t] of boolean;
  aborted : boolean;
  resets_allowed : boolean;

-- address phase of a transfer to a core-side register
-- a new transfer takes the id that the held address does not have, so two ids
-- tell every transfer that the core can still act on from the new one
procedure start_transfer();
begin
  m_busy := true;
  m_id := (f_bundle + 1) % 2;
  done[m_id] := 0;
  hit[m_id] := c_reset;
  f_state := F_WAIT;
end;

-- core clock edge
-- the clocks step in any order, and a first synchronizer flop may keep its old
-- value, so a change can take any number of receiving edges to arrive
ruleset capture_req : boolean; capture_frst : boolean; finish : boolean do
  rule "core clock edge"
    true
  ==>
  var
    req_seen : boolean;
    frst_seen : boolean;
  begin
    req_seen := c_req_2;
    frst_seen := c_frst_2;

    c_req_2 := c_req_1;
    if capture_req then
      c_req_1 := f_req;
    endif;
    c_frst_2 := c_frst_1;
    if capture_frst then
      c_frst_1 := f_reset;
    endif;

    if !c_reset then
      switch c_state
      case C_IDLE:
        if c_armed & req_seen & !frst_seen then
          assert !hit[f_bundle] "transfer done after a core reset it was pending at";
          if done[f_bundle] < 2 then
            done[f_bundle] := done[f_bundle] + 1;
          endif;
          c_rdata := f_bundle;
          if finish then
            c_state := C_ACK;
            c_ack := true;
          else
            c_state := C_ACCESS;
          endif;
        endif;
      case C_ACCESS:
        if !req_seen then
          assert aborted "request withdrawn during an access without a fabric reset";
        endif;
        if finish then
          c_state := C_ACK;
          c_ack := true;
        endif;
      case C_ACK:
        if !req_seen then
          c_state := C_IDLE;
          c_ack := false;
        endif;
      endswitch;

      c_ready := c_armed;
      if !req_seen then
        c_armed := true;
      endif;
    endif;
  end;
end;

-- fabric clock edge
ruleset capture_ack : boolean; capture_ready : boolean; next_transfer : boolean do
  rule "fabric clock edge"
    true
  ==>
  var
    ack_seen : boolean;
    ready_seen : boolean;
  begin
    ack_seen := f_ack_2;
    ready_seen := f_ready_2;

    f_ack_2 := f_ack_1;
    if capture_ack then
      f_ack_1 := c_ack;
    endif;
    f_ready_2 := f_ready_1;
    if capture_ready then
      f_ready_1 := c_ready;
    endif;

    if !f_reset then
      switch f_state
      case F_IDLE:
      case F_WAIT:
        if !ready_seen then
          f_state := F_ERROR1;
        elsif !ack_seen then
          f_state := F_REQ;
          f_req := true;
          f_bundle := m_id;
          aborted := false;
        endif;
      case F_REQ:
        if !ready_seen then
          f_state := F_ERROR1;
          f_req := false;
        elsif ack_seen then
          assert done[m_id] = 1 "OKAY for a transfer not done exactly once";
          assert !hit[m_id] "OKAY for a transfer pending at a core reset";
          assert c_rdata = m_id "read data of another transfer";
          f_state := F_OKAY;
          f_req := false;
        endif;
      case F_OKAY, F_ERROR2:
        if next_transfer then
          start_transfer();
        else
          f_state := F_IDLE;
          m_busy := false;
          undefine m_id;
        endif;
      case F_ERROR1:
        f_state := F_ERROR2;
      endswitch;

      -- an acknowledge rises only for a request, or around a core reset
      if !ack_seen & f_ack_2 & f_state != F_REQ & f_ready_2 then
        error "acknowledge rose without a request";
      endif;
    endif;
  end;
end;

-- transfer accepted from an idle bus
rule "bus transfer"
  !m_busy & !f_reset & f_state = F_IDLE
==>
begin
  start_transfer();
end;

-- resets
-- a transfer not yet done when the core resets must never be done later
rule "core reset"
  resets_allowed & !c_reset
==>
begin
  c_reset := true;
  c_state := C_IDLE;
  c_ack := false;
  c_armed := false;
  c_ready := false;
  for i : id_t do
    if done[i] = 0 then
      hit[i] := true;
    endif;
  endfor;
end;

-- a reset ends only after the crossing has settled, which the minimum reset
-- length guarantees
rule "core reset release"
  c_reset & !f_ready_1 & !f_ready_2 & c_req_1 = f_req & c_req_2 = f_req & !f_ack_1 & !f_ack_2
==>
begin
  c_reset := false;
end;

rule "fabric reset"
  resets_allowed & !f_reset
==>
begin
  f_reset := true;
  f_state := F_IDLE;
  if f_req then
    aborted := true;
  endif;
  f_req := false;
  m_busy := false;
  undefine m_id;
end;

rule "fabric reset release"
  f_reset & c_frst_1 & c_frst_2 & !c_req_1 & !c_req_2 & !c_ack & c_state != C_ACCESS & !f_ack_1 & !f_ack_2
==>
begin
  f_reset := false;
end;

rule "no more resets"
  resets_allowed
==>
begin
  resets_allowed := false;
end;

startstate
begin
  f_reset := false;
  f_state := F_IDLE;
  f_req := false;
  f_bundle := 0;
  f_ack_1 := false;
  f_ack_2 := false;
  f_ready_1 := true;
  f_ready_2 := true;
  c_reset := false;
  c_state := C_IDLE;
  c_ack := false;
  c_armed := true;
  c_ready := true;
  undefine c_rdata;
  c_req_1 := false;
  c_req_2 := false;
  c_frst_1 := false;
  c_frst_2 := false;
  m_busy := false;
  undefine m_id;
  for i : id_t do
    done[i] := 0;
    hit[i] := false;
  endfor;
  aborted := false;
  resets_allowed := true;
end;

invariant "every transfer done at most once"
  forall i : id_t do done[i] <= 1 endforall;

-- without further resets the crossing always returns to rest
liveness "handshake returns to rest"
  !resets_allowed & !f_reset & !c_reset & !m_busy & f_state = F_IDLE & !f_req &
  !c_ack & c_state = C_IDLE & c_armed & c_ready &
  !c_req_1 & !c_req_2 & !c_frst_1 & !c_frst_2 &
  !f_ack_1 & !f_ack_2 & f_ready_1 & f_ready_2;
