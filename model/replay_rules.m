const
  W: 4;                          -- window and ring slots (16 in the slice)
  FIFO_DEPTH: 2;                 -- slice request FIFO (8 in the slice)
  SLOTS: 2;                      -- scheduler slots, so at most 2 credits

  -- thresholds in quarter packets, scaled to the window of 4
  THR_MIN: 4;
  THR_MAX: 8;
  THR_INIT: 4;
  THR_STEP: 4;
  THR_DECAY: 2;
  PROBE_MARGIN: 1;

  -- The scrub ages a replay from its ring stamp, as the specification states.
  -- Set true for the alternative that ages it from the path's last replay
  -- request, which needs a stamp in the window word.
  TIMEOUT_FROM_REQUEST: false;

  -- Environment relaxations. Each one breaks an assumption that the slice
  -- needs, and gives a counterexample when set.
  SENDER_AHEAD: false;           -- transport opens its window on ACKs that the slice has not taken
  STALE_REPLAY: false;           -- scheduler replays PSNs that the transport knows are acknowledged
  SLOW_SCHEDULER: false;         -- a replay request waits longer than REPLAY_TIMEOUT
  SPURIOUS_RTO: false;           -- transport retransmits a packet that is not lost

  -- ACKs that report less than has arrived, which adds nothing to a
  -- fresh ACK taken after the same deliveries and multiplies the states
  STALE_ACKS: false;

type
  -- PSNs are integers relative to the receiver's cumulative point, which is
  -- kept at 0 by shifting every PSN as packets are delivered
  psn_t: -12..11;
  offset_t: 0..W-1;
  hw_t: 0..W;
  thr_t: THR_MIN..THR_MAX;
  mask_t: 0..15;                 -- one bit per window offset

  kind_t: enum { REPLAY, PROBE };
  request_t: record
    kind: kind_t;
    psn: psn_t;                  -- lowest PSN still to replay
    bitmap: mask_t;
  end;

  packet_t: enum { IN_FLIGHT, RECEIVED, LOST };
  age_t: enum { YOUNG, OLD };
  stamp_t: record                -- the transmission that wrote a ring slot
    psn: psn_t;
    replay: boolean;
    age: age_t;                  -- whether the stamp is older than REPLAY_TIMEOUT
  end;

var
  -- SLICE
  in_reset: boolean;
  unset: boolean;
  base: psn_t;
  recv: mask_t;
  repl: mask_t;
  hw: hw_t;
  suspect: boolean;
  thr: thr_t;
  request_age: age_t;            -- the path's last replay request
  ns_valid: boolean;
  ns: psn_t;
  ring: array [offset_t] of stamp_t;   -- undefined where no sample may read it
  fifo: array [0..FIFO_DEPTH-1] of request_t;
  fifo_count: 0..FIFO_DEPTH;

  -- TOP CREDITS
  online: boolean;
  credits: 0..SLOTS;

  -- SCHEDULER
  sched_online: boolean;         -- rq_online as the scheduler last saw it
  slot_busy: array [0..SLOTS-1] of boolean;
  slot_req: array [0..SLOTS-1] of request_t;

  -- TRANSPORT AND NETWORK
  sent_hi: 0..W;                 -- next new PSN
  una: psn_t;                    -- highest base_psn seen by the transport
  packet: array [offset_t] of packet_t;
  ack_due: boolean;              -- a delivery not yet reported by an ACK
  reset_used: boolean;           -- one rst_n per run keeps the liveness checks strict after it

-- HELPERS

function slot_of(psn: psn_t): offset_t;
begin
  return ((psn % W) + W) % W;
end;

function bit(mask: mask_t; k: offset_t): boolean;
begin
  return (mask >> k) % 2 = 1;
end;

function set_bit(mask: mask_t; k: offset_t): mask_t;
begin
  if bit(mask, k) then
    return mask;
  else
    return mask + (1 << k);
  endif;
end;

function within(inner: mask_t; outer: mask_t): boolean;
begin
  for k: offset_t do
    if bit(inner, k) & !bit(outer, k) then
      return false;
    endif;
  endfor;
  return true;
end;

function highest(mask: mask_t): 0..W;
var h: 0..W;
begin
  h := 0;
  for k: offset_t do
    if bit(mask, k) then
      h := k + 1;
    endif;
  endfor;
  return h;
end;

function received(psn: psn_t): boolean;
begin
  if psn < 0 then
    return true;
  elsif psn >= sent_hi then
    return false;
  else
    return packet[psn] = RECEIVED;
  endif;
end;

function sender_blocked(): boolean;
begin
  if SENDER_AHEAD then
    return sent_hi >= W;
  else
    return sent_hi >= una + W;
  endif;
end;

-- nothing in flight and no room to send
function quiet(): boolean;
begin
  if !sender_blocked() then
    return false;
  endif;
  for p: offset_t do
    if p < sent_hi then
      if packet[p] = IN_FLIGHT then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- offsets that an ACK with base_psn -lag may report as received
function received_mask(lag: 0..W): mask_t;
var mask: mask_t;
begin
  mask := 0;
  for i: offset_t do
    if received(i - lag) then
      mask := mask + (1 << i);
    endif;
  endfor;
  return mask;
end;

-- distance to the highest packet received beyond psn
function depth_beyond(psn: psn_t): 0..W;
var depth: 0..W;
begin
  depth := 0;
  for p: offset_t do
    if p > psn & p < sent_hi then
      if packet[p] = RECEIVED then
        depth := p - psn;
      endif;
    endif;
  endfor;
  return depth;
end;

function names(request: request_t; psn: psn_t): boolean;
begin
  if request.kind != REPLAY | isundefined(request.psn) then
    return false;
  endif;
  return psn >= request.psn & psn < request.psn + W & bit(request.bitmap, psn - request.psn);
end;

-- a replay of psn has been asked for and not yet sent
function replay_pending(psn: psn_t): boolean;
begin
  for i: 0..FIFO_DEPTH-1 do
    if i < fifo_count then
      if names(fifo[i], psn) then
        return true;
      endif;
    endif;
  endfor;
  for i: 0..SLOTS-1 do
    if slot_busy[i] then
      if names(slot_req[i], psn) then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function any_replay_pending(): boolean;
begin
  for i: 0..FIFO_DEPTH-1 do
    if i < fifo_count then
      if fifo[i].kind = REPLAY & !isundefined(fifo[i].psn) then
        return true;
      endif;
    endif;
  endfor;
  for i: 0..SLOTS-1 do
    if slot_busy[i] then
      if slot_req[i].kind = REPLAY & !isundefined(slot_req[i].psn) then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function busy_slots(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for i: 0..SLOTS-1 do
    if slot_busy[i] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

procedure clear_path();
begin
  unset := true;
  undefine base;
  undefine recv;
  undefine repl;
  undefine hw;
  undefine suspect;
  undefine thr;
  undefine request_age;
  undefine ring;
end;

-- SEND RECORDS

procedure take_record(psn: psn_t; replay: boolean);
var s: offset_t;
begin
  if in_reset then
    return;
  endif;
  s := slot_of(psn);
  if unset then
    undefine ring[s];
  else
    ring[s].psn := psn;
    ring[s].replay := replay;
    -- only the age of a replayed offset is ever read
    if replay | (psn >= base & psn - base < W & bit(repl, psn - base)) then
      ring[s].age := YOUNG;
    else
      undefine ring[s].age;
    endif;
  endif;
  ns := psn + 1;
  ns_valid := true;
end;

-- DATA CHECK

procedure sample(psn: psn_t);
var s: offset_t;
begin
  s := slot_of(psn);
  assert !isundefined(ring[s].psn) "sample from a stamp written before the path opened or by an older PSN";
  assert ring[s].psn = psn "sample from the stamp of another PSN";
  assert !ring[s].replay "sample from a replayed PSN";
end;

-- REQUEST FORMATION (steps 9 and 10)

procedure decide(t: 0..3; scrub: boolean; undefined_is_old: boolean);
var
  h: 0..W;
  rmask: mask_t;
  holes: mask_t;
  timed_out: boolean;
  slot: offset_t;
begin
  h := highest(recv);
  rmask := 0;
  holes := 0;
  for k: offset_t do
    if !bit(recv, k) & k < h then
      holes := holes + (1 << k);
      timed_out := false;
      if bit(repl, k) then
        slot := slot_of(base + k);
        if isundefined(ring[slot].psn) then
          timed_out := undefined_is_old;
        elsif !ring[slot].replay & replay_pending(base + k) & !SLOW_SCHEDULER & !TIMEOUT_FROM_REQUEST then
          -- REPLAY_TIMEOUT is set above the time from a send to its replay's
          -- record, so the original stamp under a pending replay is still young
          timed_out := false;
        elsif isundefined(ring[slot].age) then
          -- an original written before its offset was replayed counts as old
          timed_out := true;
        else
          timed_out := ring[slot].age = OLD;
        endif;
        if TIMEOUT_FROM_REQUEST & request_age = YOUNG then
          timed_out := false;
        endif;
        -- only a scrub honours the timeout
        if !scrub then
          timed_out := false;
        endif;
        -- The slice repeats a replay formed again after a timeout while that
        -- copy is still queued, and the scheduler drops the repeat. The model
        -- forms no repeat, which leaves out only the room and credit it holds.
        if timed_out & replay_pending(base + k) & ring[slot].replay then
          cover "timed-out replay still queued" true;
          timed_out := false;
        endif;
      endif;
      if h - 1 - k > t & (!bit(repl, k) | timed_out) then
        rmask := rmask + (1 << k);
      endif;
    endif;
  endfor;

  if rmask != 0 then
    if fifo_count < FIFO_DEPTH then
      for k: offset_t do
        if bit(rmask, k) then
          assert !replay_pending(base + k) "replay requested again before it was sent";
          assert base + k < sent_hi "replay of a PSN never sent";
          repl := set_bit(repl, k);
        endif;
      endfor;
      if TIMEOUT_FROM_REQUEST then
        request_age := YOUNG;
      endif;
      fifo[fifo_count].kind := REPLAY;
      fifo[fifo_count].psn := base;
      fifo[fifo_count].bitmap := rmask;
      fifo_count := fifo_count + 1;
    else
      cover "replay dropped for room" true;
    endif;
  elsif h > 0 & !suspect & h - 1 + PROBE_MARGIN >= t then
    if fifo_count < FIFO_DEPTH then
      cover "probe names a replayed hole" !within(holes, 15 - repl);
      fifo[fifo_count].kind := PROBE;
      undefine fifo[fifo_count].psn;
      undefine fifo[fifo_count].bitmap;
      fifo_count := fifo_count + 1;
      suspect := true;
    else
      cover "probe dropped for room" true;
    endif;
  endif;

  if h = 0 then
    suspect := false;
  endif;
end;

-- STEP 1

function sent_offset(): hw_t;
var d: -32..32;
begin
  if ns_valid then
    d := ns - base;
    if d >= 0 & d <= W then
      if d > hw then
        return d;
      endif;
    elsif d > W then
      assert false "send overrun";
      return W;
    endif;
  endif;
  return hw;
end;

-- ACK EVENT (steps 1 to 10)

procedure ack_event(base_psn: psn_t; sack: mask_t);
var
  hw_pre: hw_t;
  delta: -32..32;
  acked: mask_t;
  fresh: mask_t;
  ack_hi: 0..W;
  h_old: -1..W-1;
  reorder: 0..W;
  merged: mask_t;
  advance: 0..W;
  next_hw: -W..W;
  t: 0..3;
begin
  if unset then
    if ns_valid then
      unset := false;
      base := ns + W - 1;
      recv := 0;
      repl := 0;
      hw := 0;
      suspect := false;
      thr := THR_INIT;
      if TIMEOUT_FROM_REQUEST then
        request_age := OLD;
      endif;
      undefine ring;
    endif;
    return;
  endif;

  hw_pre := sent_offset();

  delta := base_psn - base;
  if delta > W then
    clear_path();
    return;
  endif;
  if delta < -(W - 1) then
    cover "ACK below the window" true;
    return;
  endif;

  -- acknowledged offsets
  acked := 0;
  for k: offset_t do
    if k < delta then
      acked := acked + (1 << k);
    elsif k - delta <= W - 1 then
      if bit(sack, k - delta) then
        acked := acked + (1 << k);
      endif;
    endif;
  endfor;
  ack_hi := highest(acked);
  fresh := 0;
  for k: offset_t do
    if bit(acked, k) & !bit(recv, k) then
      fresh := fresh + (1 << k);
    endif;
  endfor;

  -- samples and reordering depth
  h_old := highest(recv) - 1;
  reorder := 0;
  for k: offset_t do
    if bit(fresh, k) & !bit(repl, k) then
      if k < hw_pre then
        sample(base + k);
      endif;
      if k < h_old & h_old - k > reorder then
        reorder := h_old - k;
      endif;
    endif;
  endfor;

  -- window advance
  merged := 0;
  for k: offset_t do
    if bit(recv, k) | bit(acked, k) then
      merged := merged + (1 << k);
    endif;
  endfor;
  advance := 0;
  for k: offset_t do
    if advance = k & bit(merged, k) then
      advance := advance + 1;
    endif;
  endfor;
  recv := merged >> advance;
  repl := repl >> advance;
  base := base + advance;
  next_hw := hw_pre;
  if ack_hi > next_hw then
    next_hw := ack_hi;
  endif;
  next_hw := next_hw - advance;
  if next_hw < 0 then
    next_hw := 0;
  endif;
  hw := next_hw;

  -- threshold
  t := thr / 4;
  if reorder > t then
    if thr + THR_STEP > THR_MAX then
      thr := THR_MAX;
    else
      thr := thr + THR_STEP;
    endif;
  elsif fresh != 0 then
    if thr - THR_DECAY < THR_MIN then
      thr := THR_MIN;
    else
      thr := thr - THR_DECAY;
    endif;
  endif;

  decide(t, false, false);
end;

-- SCRUB EVENT (steps 1 and 9)

procedure scrub_event(undefined_is_old: boolean);
begin
  if unset then
    return;
  endif;
  hw := sent_offset();
  decide(thr / 4, true, undefined_is_old);
end;

-- CANONICAL FORM

-- Shift every PSN down by r and rotate the ring with it, so that equal
-- histories give one state.
procedure shift_down(r: 0..W);
var old_ring: array [offset_t] of stamp_t;
begin
  sent_hi := sent_hi - r;
  una := una - r;
  if !unset then
    base := base - r;
  endif;
  if ns_valid then
    ns := ns - r;
  endif;
  old_ring := ring;
  for s: offset_t do
    if isundefined(old_ring[s].psn) then
      undefine ring[slot_of(s - r)];
    else
      ring[slot_of(s - r)] := old_ring[s];
      ring[slot_of(s - r)].psn := old_ring[s].psn - r;
    endif;
  endfor;
  for i: 0..FIFO_DEPTH-1 do
    if !isundefined(fifo[i].psn) then
      fifo[i].psn := fifo[i].psn - r;
    endif;
  endfor;
  for i: 0..SLOTS-1 do
    if !isundefined(slot_req[i].psn) then
      slot_req[i].psn := slot_req[i].psn - r;
    endif;
  endfor;
  for p: offset_t do
    if p < sent_hi then
      packet[p] := packet[p + r];
    else
      undefine packet[p];
    endif;
  endfor;
end;

-- Drop replay bits that the scheduler will skip, and start the bitmap at
-- its lowest PSN.
procedure canonical_request(var request: request_t);
var
  bitmap: mask_t;
  psn: psn_t;
begin
  if request.kind != REPLAY | isundefined(request.psn) then
    return;
  endif;
  bitmap := request.bitmap;
  psn := request.psn;
  for k: offset_t do
    if bit(bitmap, k) then
      if psn + k < una - W | (!STALE_REPLAY & psn + k < una) then
        bitmap := bitmap - (1 << k);
      endif;
    endif;
  endfor;
  if bitmap = 0 then
    undefine request.psn;
    request.bitmap := 0;
    return;
  endif;
  while !bit(bitmap, 0) do
    bitmap := bitmap >> 1;
    psn := psn + 1;
  endwhile;
  request.psn := psn;
  request.bitmap := bitmap;
end;

procedure normalize();
begin
  for s: offset_t do
    if !isundefined(ring[s].psn) then
      if unset then
        undefine ring[s];
      elsif ring[s].psn < base then
        undefine ring[s];
      elsif ring[s].psn - base < W & !bit(repl, ring[s].psn - base) then
        -- only the age of a replayed offset is ever read
        undefine ring[s].age;
      endif;
    endif;
  endfor;

  for i: 0..FIFO_DEPTH-1 do
    if i < fifo_count then
      canonical_request(fifo[i]);
    else
      undefine fifo[i];
    endif;
  endfor;
  for i: 0..SLOTS-1 do
    if slot_busy[i] then
      canonical_request(slot_req[i]);
    else
      undefine slot_req[i];
    endif;
  endfor;
end;

-- TRANSPORT

rule "send new packet"
  !sender_blocked()
==>
begin
  packet[sent_hi] := IN_FLIGHT;
  take_record(sent_hi, false);
  sent_hi := sent_hi + 1;
  normalize();
end;

ruleset p: offset_t do
  rule "deliver"
    p < sent_hi & packet[p] = IN_FLIGHT
  ==>
  var r: 0..W;
  begin
    packet[p] := RECEIVED;
    ack_due := true;
    r := 0;
    for q: offset_t do
      if q = r & q < sent_hi then
        if packet[q] = RECEIVED then
          r := r + 1;
        endif;
      endif;
    endfor;
    if r > 0 then
      shift_down(r);
    endif;
    normalize();
  end;

  rule "lose"
    p < sent_hi & packet[p] = IN_FLIGHT
  ==>
  begin
    packet[p] := LOST;
  end;

  -- The transport's own timer recovers what the slice cannot: packets below
  -- its window, and a tail loss with too few packets beyond it to pass any
  -- threshold while the transport can send no more.
  rule "transport retransmit"
    p < sent_hi & packet[p] = LOST
    & (unset | in_reset | p < base | (quiet() & depth_beyond(p) <= THR_MAX / 4))
  ==>
  begin
    packet[p] := IN_FLIGHT;
    take_record(p, false);
    normalize();
  end;

  rule "spurious transport retransmit"
    SPURIOUS_RTO & p < sent_hi & packet[p] = IN_FLIGHT
  ==>
  begin
    take_record(p, true);
    normalize();
  end;
end;

procedure take_ack(lag: 0..W; sack: mask_t);
begin
  if -lag > una then
    una := -lag;
  endif;
  if !in_reset then
    ack_event(-lag, sack);
  endif;
  normalize();
end;

rule "ACK"
  ack_due
==>
begin
  ack_due := false;
  take_ack(0, received_mask(0));
end;

-- An older ACK accepted late reports a part of what has arrived.
ruleset lag: 0..W do
ruleset sack: mask_t do
  rule "stale ACK"
    STALE_ACKS & within(sack, received_mask(lag))
  ==>
  begin
    take_ack(lag, sack);
  end;
end;
end;

-- SLICE

ruleset undefined_is_old: boolean do
  rule "scrub"
    !in_reset & !unset
  ==>
  begin
    scrub_event(undefined_is_old);
    normalize();
  end;
end;

-- Any stamp can pass REPLAY_TIMEOUT, since records of other paths move now.
ruleset s: offset_t do
  rule "time passes"
    !isundefined(ring[s].age) & ring[s].age = YOUNG
  ==>
  begin
    ring[s].age := OLD;
  end;
end;

rule "replay request ages"
  TIMEOUT_FROM_REQUEST & !unset & request_age = YOUNG
  & (SLOW_SCHEDULER | !any_replay_pending())
==>
begin
  request_age := OLD;
end;

rule "request to the scheduler"
  !in_reset & online & credits > 0 & fifo_count > 0
==>
var free: -1..SLOTS-1;
begin
  free := -1;
  for i: 0..SLOTS-1 do
    if !slot_busy[i] then
      free := i;
    endif;
  endfor;
  assert free >= 0 "request sent with no free scheduler slot";
  slot_busy[free] := true;
  slot_req[free] := fifo[0];
  for i: 0..FIFO_DEPTH-1 do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i + 1];
    endif;
  endfor;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
  credits := credits - 1;
  normalize();
end;

-- SCHEDULER

ruleset i: 0..SLOTS-1 do
  ruleset k: offset_t do
    rule "replay one packet"
      slot_busy[i] & slot_req[i].kind = REPLAY & !isundefined(slot_req[i].psn)
      & bit(slot_req[i].bitmap, k)
    ==>
    var psn: psn_t;
    begin
      psn := slot_req[i].psn + k;
      slot_req[i].bitmap := slot_req[i].bitmap - (1 << k);
      assert psn < sent_hi "replay of a PSN never sent";
      take_record(psn, true);
      if psn >= 0 then
        if packet[psn] != RECEIVED then
          packet[psn] := IN_FLIGHT;
        endif;
      endif;
      normalize();
    end;
  end;

  rule "scheduler frees a slot"
    slot_busy[i]
    & (slot_req[i].kind = PROBE | isundefined(slot_req[i].psn))
  ==>
  begin
    slot_busy[i] := false;
    undefine slot_req[i];
    if sched_online & online then
      credits := credits + 1;
    endif;
  end;
end;

rule "scheduler sees rq_online low"
  sched_online & !online
==>
begin
  sched_online := false;
end;

rule "scheduler sees rq_online high"
  !sched_online & online
==>
begin
  sched_online := true;
  credits := credits + (SLOTS - busy_slots());
end;

-- RESET

rule "rst_n falls"
  !in_reset & !reset_used
==>
begin
  in_reset := true;
  reset_used := true;
  clear_path();
  ns_valid := false;
  undefine ns;
  undefine fifo;
  fifo_count := 0;
  online := false;
  credits := 0;
end;

rule "rst_n rises and initialization ends"
  in_reset & !sched_online
==>
begin
  in_reset := false;
  online := true;
  credits := 0;
end;

startstate
begin
  in_reset := false;
  clear_path();
  ns_valid := false;
  undefine ns;
  undefine fifo;
  fifo_count := 0;
  online := true;
  credits := SLOTS;
  sched_online := true;
  clear slot_busy;
  undefine slot_req;
  sent_hi := 0;
  una := 0;
  undefine packet;
  ack_due := false;
  reset_used := false;
end;

-- PROPERTIES

invariant "credits never exceed free scheduler slots"
  credits + busy_slots() <= SLOTS;

liveness "every lost packet is recovered"
  forall p: offset_t do
    p < sent_hi -> packet[p] != LOST
  endforall;

liveness "the window catches up with the sender"
  !unset & !in_reset & sent_hi = 0 & base >= 0;

liveness "every credit comes back"
  online & sched_online & credits = SLOTS;
