-- 802.3br fragmentation on one link: MAC merge transmit against receive reassembly

-- The data of a preemptable frame is a row of chunks (uid, 1..n). A perfect CRC
-- over that row is modelled exactly by a summary of what the receiver has
-- appended (owner, count, clean), so a CRC check passes only when the
-- received bytes equal the bytes the CRC was computed on.

const
  PREEMPT_FRAMES: 3;
  EXPRESS_FRAMES: 2;
  MAX_CHUNKS: 6;
  CHUNKS_PER_FRAGMENT: 2;
  LINK_SLOTS: 3;
  FAULTS: 2;

type
  count_t: 0..3;
  chunk_t: 0..MAX_CHUNKS;
  preempt_uid_t: 1..PREEMPT_FRAMES;
  express_uid_t: 1..EXPRESS_FRAMES;
  uid_t: 0..3;
  slot_t: 0..LINK_SLOTS;
  kind_t: enum { EXPRESS, START, CONTINUATION };

  packet_t: record
    kind: kind_t;
    frame_count: count_t;
    fragment_count: count_t;
    uid: uid_t;
    first_chunk: chunk_t;
    last_chunk: chunk_t;
    garbled: boolean;
    final: boolean;
    crc_uid: uid_t;
    crc_count: chunk_t;
  end;

var
  -- line
  link: array [1..LINK_SLOTS] of packet_t;
  link_count: slot_t;
  faults_left: 0..FAULTS;

  -- transmitter
  tx_frame_count: count_t;
  tx_next_preempt: 1..PREEMPT_FRAMES + 1;
  tx_next_express: 1..EXPRESS_FRAMES + 1;
  tx_active: boolean;
  tx_uid: preempt_uid_t;
  tx_sent: chunk_t;
  tx_fragment_count: count_t;

  -- receiver context
  rx_open: boolean;
  rx_frame_count: count_t;
  rx_fragment_count: count_t;
  rx_errored: boolean;
  rx_clean: boolean;
  rx_uid: uid_t;
  rx_count: chunk_t;

  -- ghost state for the checks
  rx_owner: preempt_uid_t;
  sent_length: array [preempt_uid_t] of chunk_t;
  preempt_damaged: array [preempt_uid_t] of boolean;
  express_damaged: array [express_uid_t] of boolean;
  preempt_opened: array [preempt_uid_t] of boolean;
  preempt_delivered: array [preempt_uid_t] of boolean;
  preempt_good: array [preempt_uid_t] of boolean;
  express_good: array [express_uid_t] of boolean;
  last_preempt: 0..PREEMPT_FRAMES;
  last_express: 0..EXPRESS_FRAMES;
  discarded: 0..MAX_CHUNKS * PREEMPT_FRAMES;

-- link helpers

procedure send(p: packet_t);
begin
  assert link_count < LINK_SLOTS "link overflow";
  link_count := link_count + 1;
  link[link_count] := p;
end;

procedure pop();
begin
  for i: 1..LINK_SLOTS - 1 do
    link[i] := link[i + 1];
  end;
  undefine link[LINK_SLOTS];
  link_count := link_count - 1;
end;

function frame_in_flight(uid: preempt_uid_t): boolean;
begin
  for i: 1..LINK_SLOTS do
    if i <= link_count & link[i].kind != EXPRESS & link[i].uid = uid then
      return true;
    end;
  end;
  return false;
end;

procedure make_preempt_packet(var p: packet_t; kind: kind_t; chunks: chunk_t; final: boolean);
begin
  p.kind := kind;
  p.frame_count := tx_frame_count;
  if kind = CONTINUATION then
    p.fragment_count := tx_fragment_count;
  else
    undefine p.fragment_count;
  end;
  p.uid := tx_uid;
  p.first_chunk := tx_sent + 1;
  p.last_chunk := tx_sent + chunks;
  p.garbled := false;
  p.final := final;
  p.crc_uid := tx_uid;
  p.crc_count := tx_sent + chunks;
end;

-- receiver actions

procedure close_context();
begin
  rx_open := false;
  rx_errored := false;
  undefine rx_frame_count;
  undefine rx_fragment_count;
  undefine rx_clean;
  undefine rx_uid;
  undefine rx_count;
  undefine rx_owner;
end;

procedure deliver_preempt(good: boolean);
begin
  assert rx_owner > last_preempt "preemptable frames out of order";
  assert !preempt_delivered[rx_owner] "preemptable frame delivered twice";
  if good then
    assert !preempt_damaged[rx_owner] "damaged frame delivered good";
    assert rx_clean & rx_uid = rx_owner & rx_count = sent_length[rx_owner] "good frame differs from sent frame";
    preempt_good[rx_owner] := true;
  end;
  preempt_delivered[rx_owner] := true;
  last_preempt := rx_owner;
  close_context();
end;

procedure deliver_express(p: packet_t);
begin
  assert p.uid > last_express "express frames out of order";
  if !p.garbled then
    assert !express_damaged[p.uid] "damaged express frame delivered good";
    express_good[p.uid] := true;
  end;
  last_express := p.uid;
end;

procedure append(p: packet_t);
begin
  if rx_clean & !p.garbled & p.uid = rx_uid & p.first_chunk = rx_count + 1 then
    rx_count := p.last_chunk;
  else
    rx_clean := false;
    undefine rx_uid;
    undefine rx_count;
  end;
end;

function crc_matches(p: packet_t): boolean;
begin
  return rx_clean & rx_uid = p.crc_uid & rx_count = p.crc_count;
end;

procedure count_discard();
begin
  if discarded < MAX_CHUNKS * PREEMPT_FRAMES then
    discarded := discarded + 1;
  end;
end;

procedure receive_start(p: packet_t);
begin
  if rx_open then
    deliver_preempt(false);
  end;
  rx_open := true;
  rx_owner := p.uid;
  preempt_opened[p.uid] := true;
  rx_frame_count := p.frame_count;
  rx_fragment_count := 0;
  rx_errored := false;
  rx_clean := !p.garbled & p.first_chunk = 1;
  if rx_clean then
    rx_uid := p.uid;
    rx_count := p.last_chunk;
  end;
  if !crc_matches(p) then
    rx_errored := true;
  end;
  if p.final then
    deliver_preempt(!rx_errored);
  end;
end;

procedure receive_continuation(p: packet_t);
begin
  if !rx_open then
    count_discard();
  elsif p.frame_count != rx_frame_count | p.fragment_count != rx_fragment_count then
    -- the open frame cannot be completed any more, so end it now
    count_discard();
    deliver_preempt(false);
  else
    append(p);
    rx_fragment_count := (rx_fragment_count + 1) % 4;
    if !crc_matches(p) then
      rx_errored := true;
    end;
    if p.final then
      deliver_preempt(!rx_errored);
    end;
  end;
end;

startstate "reset"
begin
  link_count := 0;
  faults_left := FAULTS;
  tx_frame_count := 0;
  tx_next_preempt := 1;
  tx_next_express := 1;
  tx_active := false;
  undefine tx_uid;
  undefine tx_sent;
  undefine tx_fragment_count;
  close_context();
  for u: preempt_uid_t do
    sent_length[u] := 0;
    preempt_damaged[u] := false;
    preempt_opened[u] := false;
    preempt_delivered[u] := false;
    preempt_good[u] := false;
  end;
  for u: express_uid_t do
    express_damaged[u] := false;
    express_good[u] := false;
  end;
  last_preempt := 0;
  last_express := 0;
  discarded := 0;
end;

-- the frame counter may start anywhere, so a few frames cover every wrap
ruleset start_count: count_t do
  rule "frame counter start"
    tx_next_preempt = 1 & !tx_active & tx_frame_count = 0 & start_count != 0 & link_count = 0 & tx_next_express = 1
  ==>
    tx_frame_count := start_count;
  end;
end;

-- transmitter

rule "send express frame"
  tx_next_express <= EXPRESS_FRAMES & link_count < LINK_SLOTS
==>
  var p: packet_t;
begin
  p.kind := EXPRESS;
  undefine p.frame_count;
  undefine p.fragment_count;
  p.uid := tx_next_express;
  p.first_chunk := 1;
  p.last_chunk := 1;
  p.garbled := false;
  p.final := true;
  p.crc_uid := tx_next_express;
  p.crc_count := 1;
  send(p);
  tx_next_express := tx_next_express + 1;
end;

ruleset chunks: 1..CHUNKS_PER_FRAGMENT; final: boolean do

  rule "send first fragment"
    !tx_active & tx_next_preempt <= PREEMPT_FRAMES & link_count < LINK_SLOTS & (final | chunks < MAX_CHUNKS)
  ==>
    var p: packet_t;
  begin
    tx_uid := tx_next_preempt;
    tx_sent := 0;
    make_preempt_packet(p, START, chunks, final);
    send(p);
    tx_sent := chunks;
    if final then
      sent_length[tx_uid] := tx_sent;
      tx_frame_count := (tx_frame_count + 1) % 4;
      tx_next_preempt := tx_next_preempt + 1;
      undefine tx_uid;
      undefine tx_sent;
    else
      tx_active := true;
      tx_fragment_count := 0;
    end;
  end;

  rule "send continuation"
    tx_active & link_count < LINK_SLOTS & tx_sent + chunks <= MAX_CHUNKS & (final | tx_sent + chunks < MAX_CHUNKS)
  ==>
    var p: packet_t;
  begin
    make_preempt_packet(p, CONTINUATION, chunks, final);
    send(p);
    tx_sent := tx_sent + chunks;
    if final then
      sent_length[tx_uid] := tx_sent;
      tx_frame_count := (tx_frame_count + 1) % 4;
      tx_next_preempt := tx_next_preempt + 1;
      tx_active := false;
      undefine tx_uid;
      undefine tx_sent;
      undefine tx_fragment_count;
    else
      tx_fragment_count := (tx_fragment_count + 1) % 4;
    end;
  end;

end;

-- line faults on the packet at the head of the link

rule "lose packet"
  faults_left > 0 & link_count > 0
==>
begin
  if link[1].kind = EXPRESS then
    express_damaged[link[1].uid] := true;
  else
    preempt_damaged[link[1].uid] := true;
  end;
  pop();
  faults_left := faults_left - 1;
end;

rule "corrupt packet"
  faults_left > 0 & link_count > 0 & !link[1].garbled
==>
begin
  if link[1].kind = EXPRESS then
    express_damaged[link[1].uid] := true;
  else
    preempt_damaged[link[1].uid] := true;
  end;
  link[1].garbled := true;
  faults_left := faults_left - 1;
end;

-- receiver

rule "receive packet"
  link_count > 0
==>
  var p: packet_t;
begin
  p := link[1];
  pop();
  switch p.kind
  case EXPRESS:
    deliver_express(p);
  case START:
    receive_start(p);
  case CONTINUATION:
    receive_continuation(p);
  else
    error "unexpected packet";
  end;
end;

-- The timeout only fires when no word of the open frame will come. This is
-- the configuration rule that REASM_TIMEOUT exceeds the longest run of
-- express traffic between two fragments.
rule "reassembly timeout"
  rx_open & !frame_in_flight(rx_owner) & !(tx_active & tx_uid = rx_owner)
==>
begin
  deliver_preempt(false);
end;

rule "finished"
  !tx_active & tx_next_preempt > PREEMPT_FRAMES & tx_next_express > EXPRESS_FRAMES & link_count = 0 & !rx_open
==>
begin
end;

-- properties

invariant "every frame ends"
  (!tx_active & tx_next_preempt > PREEMPT_FRAMES & tx_next_express > EXPRESS_FRAMES & link_count = 0 & !rx_open)
  ->
  (forall u: preempt_uid_t do (preempt_damaged[u] | preempt_good[u]) & (preempt_opened[u] -> preempt_delivered[u]) end
   & forall u: express_uid_t do express_damaged[u] | express_good[u] end);

invariant "context belongs to the open frame"
  rx_open -> (rx_clean -> rx_uid = rx_owner) & !preempt_delivered[rx_owner];
