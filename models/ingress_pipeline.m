-- Ingress pipeline, cycle by cycle: receive register, delimiter decode, alignment and verdict

-- One rule firing is one clock cycle. The line is a legal 802.3br sender that
-- starts the next packet in the word after Terminate whenever the 5-byte
-- receive gap allows it. Fragments are shortened to 8, 9, 12 or 15 data bytes, which
-- only brings the ends and starts of packets closer together than on the wire.
--
-- Design choices under test (all false is the design):
--   CONTEXT_AT_DECODE  the whole context is read at delimiter decode and
--                      written at the fragment end in the alignment stage
--   LOOKUP_SAVED       the lookup result of the preemptable frame is saved and
--                      restored with the context instead of being written in place
--   MCRC_ENDS_FRAME    a wrong mCRC closes the context at once
--   NO_OWNER_TAG       the verdict stage closes the context without checking
--                      that it still belongs to the frame it judged

const
  CONTEXT_AT_DECODE: false;
  LOOKUP_SAVED: false;
  MCRC_ENDS_FRAME: false;
  NO_OWNER_TAG: false;

  PREEMPT_FRAMES: 2;
  EXPRESS_FRAMES: 1;
  MAX_FRAGMENTS: 3;
  MIN_DATA: 8;
  LOOKUP_LATENCY: 2;
  FAULTS: 1;
  MAX_BYTES: 3 * (MIN_DATA + 7);

type
  count_t: 0..3;
  lane_t: 0..8;
  bytes_t: 0..MAX_BYTES;
  uid_t: 0..2;
  kind_t: enum { EXPRESS, START, CONTINUATION };
  word_kind_t: enum { W_IDLE, W_START0, W_START4, W_SMD4, W_DATA, W_END };
  choice_t: enum { C_NONE, C_EXPRESS, C_FIRST, C_CONTINUATION };

  -- packet fields that the delimiter and the CRC carry
  packet_t: record
    kind: kind_t;
    frame_count: count_t;
    fragment_count: count_t;
    uid: uid_t;
    final: boolean;
    bad: boolean;
  end;

  pcs_word_t: record
    word: word_kind_t;
    bytes: lane_t;
    packet: packet_t;
  end;

  -- decode stage to alignment stage
  release_t: record
    valid: boolean;
    packet: packet_t;
    bytes: lane_t;
    first: boolean;
    last: boolean;
    discard: boolean;
    holding: 0..7;
    holding_owner: uid_t;
    header: boolean;
    result: uid_t;
  end;

  -- alignment stage to verdict stage
  verdict_t: record
    valid: boolean;
    packet: packet_t;
    bytes: bytes_t;
    partial: boolean;
    generation: boolean;
  end;

  context_t: record
    open: boolean;
    frame_count: count_t;
    next_fragment: count_t;
    holding: 0..7;
    holding_owner: uid_t;
    header: boolean;
    result: uid_t;
    owner: uid_t;
    generation: boolean;
  end;

  request_t: record
    kind: kind_t;
    uid: uid_t;
    age: 0..LOOKUP_LATENCY;
  end;

var
  -- line
  line_in_packet: boolean;
  line_await_delimiter: boolean;
  line_packet: packet_t;
  line_left: 0..MIN_DATA + 11;
  line_last_lane: lane_t;
  line_next_preempt: 1..PREEMPT_FRAMES + 1;
  line_next_express: 1..EXPRESS_FRAMES + 1;
  line_open: boolean;
  line_fragments: 0..MAX_FRAGMENTS;
  line_frame_count: count_t;
  line_faults: 0..FAULTS;

  -- receive register
  receive: pcs_word_t;

  -- delimiter decode and FCS hold-back
  decode_in_packet: boolean;
  decode_packet: packet_t;
  decode_held: 0..4;
  decode_first: boolean;
  decode_discard: boolean;
  decode_holding: 0..7;
  decode_holding_owner: uid_t;
  decode_header: boolean;
  decode_result: uid_t;
  release: release_t;

  -- alignment stage: live registers shared by both kinds
  align_live: boolean;
  align_packet: packet_t;
  align_holding: 0..7;
  align_holding_owner: uid_t;
  align_header: boolean;
  align_result: uid_t;

  -- per-kind registers, updated in place
  express_bytes: bytes_t;
  preempt_bytes: bytes_t;
  preempt_errored: boolean;
  express_result: uid_t;
  preempt_result: uid_t;

  context: context_t;
  verdict: verdict_t;
  requests: array [0..1] of request_t;
  request_count: 0..2;

  -- ghost state for the checks
  sent_bytes: array [kind_t] of array [uid_t] of bytes_t;
  faulted: array [kind_t] of array [uid_t] of boolean;
  check_uid: array [kind_t] of uid_t;
  check_words: array [kind_t] of 0..8;
  done_uid: array [kind_t] of uid_t;
  delivered: array [kind_t] of array [uid_t] of boolean;

-- helpers

function stream(kind: kind_t): kind_t;
begin
  if kind = EXPRESS then
    return EXPRESS;
  else
    return START;
  end;
end;

procedure check_word(kind: kind_t; uid: uid_t; owner: uid_t);
var k: kind_t;
begin
  k := stream(kind);
  assert owner = uid "word mixes bytes of two frames";
  if check_uid[k] = 0 then
    assert uid > done_uid[k] "frames out of order";
    check_uid[k] := uid;
    check_words[k] := 0;
  end;
  assert check_uid[k] = uid "word of another frame inside a frame";
  check_words[k] := check_words[k] + 1;
end;

procedure check_end(kind: kind_t; uid: uid_t; bytes: bytes_t; errored: boolean);
var k: kind_t;
begin
  k := stream(kind);
  assert check_uid[k] = uid | (check_uid[k] = 0 & uid > done_uid[k]) "end of a frame that is not open";
  assert !delivered[k][uid] "frame ended twice";
  assert errored = faulted[k][uid] "errored status wrong";
  if !errored then
    assert bytes = sent_bytes[k][uid] "frame length differs";
    assert check_words[k] * 8 >= bytes & check_words[k] * 8 < bytes + 8 "frame words missing";
  end;
  delivered[k][uid] := true;
  done_uid[k] := uid;
  check_uid[k] := 0;
  undefine check_words[k];
end;

function request_pending(uid: uid_t; kind: kind_t): boolean;
begin
  for i: 0..1 do
    if i < request_count & requests[i].uid = uid & stream(requests[i].kind) = kind then
      return true;
    end;
  end;
  return false;
end;

startstate "reset"
begin
  line_in_packet := false;
  line_await_delimiter := false;
  undefine line_packet;
  line_left := 0;
  line_last_lane := 8;
  line_next_preempt := 1;
  line_next_express := 1;
  line_open := false;
  line_fragments := 0;
  line_frame_count := 0;
  line_faults := FAULTS;
  receive.word := W_IDLE;
  receive.bytes := 0;
  undefine receive.packet;
  decode_in_packet := false;
  undefine decode_packet;
  decode_held := 0;
  decode_first := false;
  decode_discard := false;
  undefine decode_holding;
  undefine decode_holding_owner;
  undefine decode_header;
  undefine decode_result;
  undefine release;
  release.valid := false;
  align_live := false;
  undefine align_packet;
  undefine align_holding;
  undefine align_holding_owner;
  undefine align_header;
  undefine align_result;
  express_bytes := 0;
  preempt_bytes := 0;
  preempt_errored := false;
  express_result := 0;
  preempt_result := 0;
  undefine context;
  context.open := false;
  context.generation := false;
  context.result := 0;
  undefine verdict;
  verdict.valid := false;
  undefine requests;
  request_count := 0;
  for k: kind_t do
    for u: uid_t do
      sent_bytes[k][u] := 0;
      faulted[k][u] := false;
      delivered[k][u] := false;
    end;
    check_uid[k] := 0;
    undefine check_words[k];
    done_uid[k] := 0;
  end;
end;

ruleset choice: choice_t; lane4: boolean; extra: 0..7; final: boolean; bad: boolean; respond: boolean do
rule "clock"
  -- a new packet only when the line is between packets and the choice is legal
  (line_in_packet
     -> (choice = C_NONE & !lane4 & extra = 0 & !final & !bad))
  & (choice = C_NONE -> (!lane4 & extra = 0 & !final & !bad))
  & (choice = C_EXPRESS -> (line_next_express <= EXPRESS_FRAMES & final & (extra = 0 | extra = 4)))
  & (choice = C_FIRST -> (!line_open & line_next_preempt <= PREEMPT_FRAMES))
  & (choice = C_CONTINUATION -> line_open)
  & ((choice = C_FIRST | choice = C_CONTINUATION) -> ((final | line_fragments + 1 < MAX_FRAGMENTS) & (extra = 0 | extra = 1 | extra = 4 | extra = 7)))
  & (choice != C_NONE -> (lane4 | line_last_lane <= 3 | line_last_lane = 8))
  & (bad -> line_faults > 0)
  & (respond -> request_count > 0)
  & ((request_count > 0 & requests[0].age = LOOKUP_LATENCY) -> respond)
  & !(choice = C_NONE & !line_in_packet & line_next_express > EXPRESS_FRAMES
      & line_next_preempt > PREEMPT_FRAMES & !line_open
      & !decode_in_packet & !release.valid & !align_live & !verdict.valid
      & request_count = 0 & receive.word = W_IDLE)
==>
var
  word: pcs_word_t;
  old_context: context_t;
  old_release: release_t;
  old_verdict: verdict_t;
  new_release: release_t;
  new_verdict: verdict_t;
  p: packet_t;
  total: 0..15;
  accepted: boolean;
  errored: boolean;
  k: kind_t;
  old_align_result: uid_t;
  owner: uid_t;
begin
  old_context := context;
  old_release := release;
  old_verdict := verdict;
  undefine old_align_result;
  if LOOKUP_SAVED & align_live then
    old_align_result := align_result;
  end;

  -- line: the word that enters the receive register at the end of this cycle
  undefine word;
  word.word := W_IDLE;
  word.bytes := 0;
  if line_in_packet then
    word.packet := line_packet;
    if line_await_delimiter then
      word.word := W_SMD4;
      word.bytes := 4;
      line_left := line_left - 4;
      line_await_delimiter := false;
    elsif line_left >= 8 then
      word.word := W_DATA;
      word.bytes := 8;
      line_left := line_left - 8;
    else
      word.word := W_END;
      word.bytes := line_left;
      line_last_lane := line_left;
      line_left := 0;
      line_in_packet := false;
      undefine line_packet;
    end;
  elsif choice = C_NONE then
    line_last_lane := 8;
  else
    switch choice
    case C_EXPRESS:
      line_packet.kind := EXPRESS;
      line_packet.uid := line_next_express;
      undefine line_packet.frame_count;
      undefine line_packet.fragment_count;
      line_next_express := line_next_express + 1;
    case C_FIRST:
      line_packet.kind := START;
      line_packet.uid := line_next_preempt;
      line_packet.frame_count := line_frame_count;
      undefine line_packet.fragment_count;
      line_fragments := 0;
    case C_CONTINUATION:
      line_packet.kind := CONTINUATION;
      line_packet.uid := line_next_preempt;
      line_packet.frame_count := line_frame_count;
      line_packet.fragment_count := (line_fragments - 1) % 4;
    end;
    line_packet.final := final;
    line_packet.bad := bad;
    k := stream(line_packet.kind);
    sent_bytes[k][line_packet.uid] := sent_bytes[k][line_packet.uid] + MIN_DATA + extra;
    if bad then
      line_faults := line_faults - 1;
      faulted[k][line_packet.uid] := true;
    end;
    if line_packet.kind != EXPRESS then
      if final then
        line_open := false;
        line_next_preempt := line_next_preempt + 1;
        line_frame_count := (line_frame_count + 1) % 4;
        line_fragments := 0;
      else
        line_open := true;
        line_fragments := line_fragments + 1;
      end;
    end;
    line_left := MIN_DATA + extra + 4;
    line_in_packet := true;
    word.packet := line_packet;
    if lane4 then
      word.word := W_START4;
      line_await_delimiter := true;
    else
      word.word := W_START0;
    end;
    line_last_lane := 8;
  end;

  -- verdict stage: CRC compare of the fragment that ended in the alignment stage
  if old_verdict.valid then
    p := old_verdict.packet;
    k := stream(p.kind);
    if p.kind = EXPRESS then
      check_end(p.kind, p.uid, old_verdict.bytes, p.bad);
      assert express_result = p.uid | request_pending(p.uid, EXPRESS) "express lookup result lost";
    elsif p.final then
      errored := p.bad | preempt_errored;
      check_end(p.kind, p.uid, old_verdict.bytes, errored);
      assert preempt_result = p.uid | request_pending(p.uid, START) "lookup result lost";
      preempt_errored := false;
      if NO_OWNER_TAG | context.generation = old_verdict.generation then
        context.open := false;
      end;
    elsif p.bad then
      preempt_errored := true;
      if MCRC_ENDS_FRAME then
        check_end(p.kind, p.uid, old_verdict.bytes, true);
        preempt_errored := false;
        context.open := false;
      end;
    end;
  end;
  undefine new_verdict;
  new_verdict.valid := false;

  -- lookup response, in request order; its kind is known from the order
  if respond then
    if requests[0].kind = EXPRESS then
      express_result := requests[0].uid;
    elsif LOOKUP_SAVED then
      if align_live & align_packet.kind != EXPRESS then
        align_result := requests[0].uid;
      else
        context.result := requests[0].uid;
      end;
    else
      preempt_result := requests[0].uid;
    end;
    requests[0] := requests[1];
    undefine requests[1];
    request_count := request_count - 1;
  end;
  for i: 0..1 do
    if i < request_count & requests[i].age < LOOKUP_LATENCY then
      requests[i].age := requests[i].age + 1;
    end;
  end;

  -- alignment stage: joins the released bytes into words of the frame
  if old_release.valid & !old_release.discard then
    p := old_release.packet;
    if old_release.first then
      align_live := true;
      align_packet := p;
      switch p.kind
      case EXPRESS:
        align_holding := 0;
        align_holding_owner := p.uid;
        align_header := false;
        express_bytes := 0;
        if LOOKUP_SAVED then
          align_result := 0;
        end;
      case START:
        align_holding := 0;
        align_holding_owner := p.uid;
        align_header := false;
        preempt_bytes := 0;
        if LOOKUP_SAVED then
          align_result := 0;
        end;
      case CONTINUATION:
        if CONTEXT_AT_DECODE then
          align_holding := old_release.holding;
          align_holding_owner := old_release.holding_owner;
          align_header := old_release.header;
          if LOOKUP_SAVED then
            align_result := old_release.result;
          end;
        else
          align_holding := old_context.holding;
          align_holding_owner := old_context.holding_owner;
          align_header := old_context.header;
          if LOOKUP_SAVED then
            align_result := old_context.result;
          end;
        end;
        assert align_holding = preempt_bytes % 8 "holding bytes differ from the byte count";
      end;
    end;
    total := align_holding + old_release.bytes;
    if total >= 8 | align_holding = 0 then
      owner := p.uid;
    else
      owner := align_holding_owner;
    end;
    if p.kind = EXPRESS then
      express_bytes := express_bytes + old_release.bytes;
    else
      preempt_bytes := preempt_bytes + old_release.bytes;
    end;
    if total >= 8 then
      if align_holding > 0 then
        check_word(p.kind, p.uid, align_holding_owner);
      else
        check_word(p.kind, p.uid, p.uid);
      end;
      total := total - 8;
      if !align_header then
        assert p.kind != CONTINUATION "continuation sends a lookup request";
        assert request_count < 2 "lookup requests overflow";
        requests[request_count].kind := p.kind;
        requests[request_count].uid := p.uid;
        requests[request_count].age := 0;
        request_count := request_count + 1;
        align_header := true;
      end;
    end;
    align_holding := total;
    align_holding_owner := owner;
    if old_release.last then
      new_verdict.valid := true;
      new_verdict.packet := p;
      new_verdict.generation := old_context.generation;
      if p.kind = EXPRESS then
        new_verdict.bytes := express_bytes;
      else
        new_verdict.bytes := preempt_bytes;
      end;
      new_verdict.partial := total > 0;
      if total > 0 & (p.kind = EXPRESS | p.final) then
        check_word(p.kind, p.uid, owner);
      end;
      if p.kind != EXPRESS & !p.final then
        -- fragment end: write back the shared fields
        context.holding := total;
        context.holding_owner := owner;
        context.header := align_header;
        if LOOKUP_SAVED then
          context.result := old_align_result;
        end;
        if CONTEXT_AT_DECODE then
          if p.kind = START then
            context.next_fragment := 0;
          else
            context.next_fragment := (p.fragment_count + 1) % 4;
          end;
        end;
      end;
      if LOOKUP_SAVED & p.kind != EXPRESS & p.final then
        preempt_result := old_align_result;
      end;
      align_live := false;
      undefine align_packet;
      undefine align_holding;
      undefine align_holding_owner;
      undefine align_header;
      if LOOKUP_SAVED then
        undefine align_result;
      end;
    end;
  end;
  verdict := new_verdict;

  -- delimiter decode and FCS hold-back
  undefine new_release;
  new_release.valid := false;
  if receive.word = W_START0 | receive.word = W_SMD4 then
    p := receive.packet;
    decode_in_packet := true;
    decode_packet := p;
    decode_held := 0;
    decode_first := true;
    decode_discard := false;
    switch p.kind
    case EXPRESS:
    case START:
      context.open := true;
      context.frame_count := p.frame_count;
      context.owner := p.uid;
      context.generation := !old_context.generation;
      if !CONTEXT_AT_DECODE then
        context.next_fragment := 0;
      end;
    case CONTINUATION:
      accepted := old_context.open & p.frame_count = old_context.frame_count
                  & p.fragment_count = old_context.next_fragment;
      if accepted then
        assert old_context.owner = p.uid "context read by another frame";
        if !CONTEXT_AT_DECODE then
          context.next_fragment := (p.fragment_count + 1) % 4;
        end;
        if CONTEXT_AT_DECODE then
          decode_holding := old_context.holding;
          decode_holding_owner := old_context.holding_owner;
          decode_header := old_context.header;
          decode_result := old_context.result;
        end;
      else
        assert faulted[START][p.uid] "good continuation discarded";
        decode_discard := true;
      end;
    end;
  end;
  if decode_in_packet & receive.word != W_START0 & receive.word != W_START4 & receive.word != W_IDLE then
    new_release.valid := true;
    new_release.packet := decode_packet;
    new_release.first := decode_first;
    new_release.discard := decode_discard;
    new_release.last := receive.word = W_END;
    if CONTEXT_AT_DECODE & decode_first & decode_packet.kind = CONTINUATION & !decode_discard then
      new_release.holding := decode_holding;
      new_release.holding_owner := decode_holding_owner;
      new_release.header := decode_header;
      new_release.result := decode_result;
    end;
    if receive.word = W_END then
      assert decode_held + receive.bytes >= 4 "packet shorter than its CRC";
      new_release.bytes := decode_held + receive.bytes - 4;
      decode_in_packet := false;
      undefine decode_packet;
      decode_held := 0;
      decode_first := false;
      decode_discard := false;
      undefine decode_holding;
      undefine decode_holding_owner;
      undefine decode_header;
      undefine decode_result;
    else
      if decode_held + receive.bytes > 4 then
        new_release.bytes := decode_held + receive.bytes - 4;
        decode_held := 4;
      else
        new_release.bytes := 0;
        decode_held := decode_held + receive.bytes;
      end;
      decode_first := false;
    end;
  end;
  release := new_release;

  receive := word;
end;
end;

rule "finished"
  !line_in_packet & line_next_express > EXPRESS_FRAMES & line_next_preempt > PREEMPT_FRAMES & !line_open
  & !decode_in_packet & !release.valid & !align_live & !verdict.valid
  & request_count = 0 & receive.word = W_IDLE
==>
begin
end;

-- properties

invariant "every frame delivered"
  (!line_in_packet & line_next_express > EXPRESS_FRAMES & line_next_preempt > PREEMPT_FRAMES & !line_open
   & !decode_in_packet & !release.valid & !align_live & !verdict.valid & receive.word = W_IDLE)
  ->
  (forall u: 1..EXPRESS_FRAMES do delivered[EXPRESS][u] end
   & forall u: 1..PREEMPT_FRAMES do delivered[START][u] end);
