// Reference model of the switching core, as seen at its pins and registers
package tsn_model_pkg;

  typedef byte unsigned bytes_t[$];

  localparam logic [31:0] KEY_POLY1 = 32'h04C11DB7;
  localparam logic [31:0] KEY_POLY2 = 32'h1EDC6F41;
  localparam int MIN_LENGTH = 60;
  localparam int MAX_LENGTH = 1536;
  localparam int HEADER_BYTES = 8;
  localparam int GAP_BYTES = 12;

  // Frame check order

  function automatic logic [31:0] crc32_step(logic [31:0] crc, byte unsigned value);
    crc = crc ^ 32'(value);
    for (int i = 0; i < 8; i++)
      crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    return crc;
  endfunction

  // FCS of the first count bytes; wire byte i is bits 8i+7 to 8i
  function automatic logic [31:0] fcs_of(bytes_t data, int count = -1);
    logic [31:0] crc = 32'hFFFFFFFF;
    if (count < 0 || count > data.size()) count = data.size();
    for (int i = 0; i < count; i++) crc = crc32_step(crc, data[i]);
    return ~crc;
  endfunction

  // The last two bytes on the wire are inverted
  function automatic logic [31:0] mcrc_of(bytes_t data, int count = -1);
    return fcs_of(data, count) ^ 32'hFFFF0000;
  endfunction

  function automatic void push_crc(ref bytes_t q, input logic [31:0] value);
    for (int i = 0; i < 4; i++) q.push_back(value[8*i +: 8]);
  endfunction

  // Stream key and its hashes

  function automatic logic [31:0] key_crc(logic [63:0] key, logic [31:0] poly);
    logic [31:0] crc = '0;
    logic feedback;
    for (int i = 63; i >= 0; i--) begin
      feedback = crc[31] ^ key[i];
      crc = {crc[30:0], 1'b0};
      if (feedback) crc = crc ^ poly;
    end
    return crc;
  endfunction

  function automatic logic [63:0] make_key(logic [47:0] da, logic [11:0] vid, logic [2:0] pcp);
    return {1'b0, da, vid, pcp};
  endfunction

  function automatic logic [6:0] key_group(logic [63:0] key);
    logic [31:0] c2 = key_crc(key, KEY_POLY2);
    return c2[6:0];
  endfunction

  function automatic logic [7:0] key_hash(logic [63:0] key, int selector);
    logic [31:0] c1 = key_crc(key, KEY_POLY1);
    return c1[8*selector +: 8];
  endfunction

  function automatic logic [47:0] frame_da(bytes_t data);
    logic [47:0] da = '0;
    for (int i = 0; i < 6; i++) da = {da[39:0], data[i]};
    return da;
  endfunction

  function automatic bit frame_tagged(bytes_t data);
    return data.size() >= 16 && data[12] == 8'h81 && data[13] == 8'h00;
  endfunction

  // Key of a received frame; untagged frames take the port's default tag
  function automatic logic [63:0] frame_key(bytes_t data, logic [31:0] default_tag);
    logic [11:0] vid = default_tag[15:4];
    logic [2:0] pcp = default_tag[2:0];
    if (frame_tagged(data)) begin
      pcp = data[14][7:5];
      vid = {data[14][3:0], data[15]};
    end
    return make_key(frame_da(data), vid, pcp);
  endfunction

  function automatic int frame_class(bytes_t data, logic [31:0] default_tag, logic [23:0] pcp_map);
    logic [63:0] key = frame_key(data, default_tag);
    return int'(pcp_map[3*key[2:0] +: 3]);
  endfunction

  // Frame contents

  // Bytes 6 and 7 of the source address mark a bench frame, bytes 8 to 11 carry its number
  function automatic bytes_t build_frame(logic [47:0] da, int unsigned uid, bit with_tag,
                                         logic [11:0] vid, logic [2:0] pcp,
                                         logic [15:0] ethertype, int length, int unsigned seed);
    bytes_t data;
    int unsigned state = seed ^ (uid * 32'h9E3779B1);
    for (int i = 5; i >= 0; i--) data.push_back(da[8*i +: 8]);
    data.push_back(8'h02);
    data.push_back(8'hB5);
    for (int i = 3; i >= 0; i--) data.push_back(uid[8*i +: 8]);
    if (with_tag) begin
      data.push_back(8'h81);
      data.push_back(8'h00);
      data.push_back({pcp, 1'b0, vid[11:8]});
      data.push_back(vid[7:0]);
    end
    data.push_back(ethertype[15:8]);
    data.push_back(ethertype[7:0]);
    while (data.size() < length) begin
      state = state * 32'd1664525 + 32'd1013904223;
      data.push_back(state[31:24]);
    end
    return data;
  endfunction

  function automatic int unsigned frame_uid(bytes_t data);
    if (data.size() < 12 || data[6] != 8'h02 || data[7] != 8'hB5) return 0;
    return {data[8], data[9], data[10], data[11]};
  endfunction

  // IEEE 1588 header after the EtherType, message type in the low nibble of its first byte
  function automatic bytes_t build_ptp(logic [47:0] da, int unsigned uid, bit with_tag,
                                       logic [11:0] vid, logic [2:0] pcp, int message_type,
                                       logic [63:0] correction, int length, int unsigned seed);
    bytes_t data = build_frame(da, uid, with_tag, vid, pcp, 16'h88F7, length, seed);
    int header = with_tag ? 18 : 14;
    data[header] = 8'(message_type & 15);
    data[header + 1] = 8'h02;
    data[header + 2] = 8'h00;
    data[header + 3] = 8'd44;
    data[header + 4] = 8'h00;
    data[header + 5] = 8'h00;
    for (int i = 0; i < 8; i++) data[header + 8 + i] = correction[63 - 8*i -: 8];
    return data;
  endfunction

  // Offset of the correction field of an event message, else -1
  function automatic int ptp_correction_offset(bytes_t data);
    int header = frame_tagged(data) ? 18 : 14;
    if (data.size() < header + 16) return -1;
    if (data[header - 2] != 8'h88 || data[header - 1] != 8'hF7) return -1;
    if (data[header][3:0] > 3) return -1;
    return header + 8;
  endfunction

  function automatic logic [63:0] get_be64(bytes_t data, int offset);
    logic [63:0] value = '0;
    for (int i = 0; i < 8; i++) value = {value[55:0], data[offset + i]};
    return value;
  endfunction

  // Egress content: the residence in cycles scaled by NS_PER_CYCLE is added to the correction
  function automatic bytes_t egress_frame(bytes_t data, longint residence, logic [23:0] ns_per_cycle);
    bytes_t out = data;
    int offset = ptp_correction_offset(data);
    logic [63:0] correction;
    if (offset >= 0) begin
      correction = get_be64(data, offset) + 64'(residence) * 64'(ns_per_cycle);
      for (int i = 0; i < 8; i++) out[offset + i] = correction[63 - 8*i -: 8];
    end
    return out;
  endfunction

  // 802.3br packets for the PCS drivers

  function automatic byte unsigned smd_start(int frame_count);
    byte unsigned codes[4] = '{8'hE6, 8'h4C, 8'h7F, 8'hB3};
    return codes[frame_count & 3];
  endfunction

  function automatic byte unsigned smd_continue(int frame_count);
    byte unsigned codes[4] = '{8'h61, 8'h52, 8'h9E, 8'h2A};
    return codes[frame_count & 3];
  endfunction

  function automatic byte unsigned fragment_code(int fragment_count);
    return smd_start(fragment_count);
  endfunction

  // Bytes 1 to 7 of the preamble, then the data bytes and the FCS
  function automatic bytes_t express_packet(bytes_t data);
    bytes_t packet;
    repeat (6) packet.push_back(8'h55);
    packet.push_back(8'hD5);
    foreach (data[i]) packet.push_back(data[i]);
    push_crc(packet, fcs_of(data));
    return packet;
  endfunction

  // One fragment: data bytes from first to last-1, mCRC unless it ends the frame
  function automatic bytes_t fragment_packet(bytes_t data, int frame_count, int index,
                                             int first, int last);
    bytes_t packet;
    repeat (5) packet.push_back(8'h55);
    if (index == 0) begin
      packet.push_back(8'h55);
      packet.push_back(smd_start(frame_count));
    end else begin
      packet.push_back(smd_continue(frame_count));
      packet.push_back(fragment_code(index - 1));
    end
    for (int i = first; i < last; i++) packet.push_back(data[i]);
    if (last >= data.size()) push_crc(packet, fcs_of(data));
    else push_crc(packet, mcrc_of(data, last));
    return packet;
  endfunction

  // Cut points at whole 8-byte words, at least min_first bytes a fragment and 60 bytes left
  function automatic void fragment_cuts(int length, int pieces, int min_fragment, ref int cuts[$]);
    int position = 0;
    cuts.delete();
    for (int i = 0; i < pieces - 1; i++) begin
      int next = ((position + min_fragment + 7) / 8) * 8;
      if (length - next < MIN_LENGTH) break;
      cuts.push_back(next);
      position = next;
    end
    cuts.push_back(length);
  endfunction

  // Stream placement by hash and displacement

  function automatic bit place_streams(input logic [63:0] keys[$], output logic [9:0] displacement[128],
                                       output int index_of[$]);
    int members[128][$];
    int order[$];
    bit [255:0] used = '0;
    for (int g = 0; g < 128; g++) displacement[g] = '0;
    index_of.delete();
    foreach (keys[i]) begin
      members[key_group(keys[i])].push_back(i);
      index_of.push_back(-1);
    end

    // Largest groups first, ties by group number
    for (int g = 0; g < 128; g++) if (members[g].size() > 0) order.push_back(g);
    for (int i = 0; i < order.size(); i++)
      for (int j = i + 1; j < order.size(); j++)
        if (members[order[j]].size() > members[order[i]].size()) begin
          int swap = order[i];
          order[i] = order[j];
          order[j] = swap;
        end

    foreach (order[o]) begin
      int g = order[o];
      bit placed = 0;
      for (int s = 0; s < 4 && !placed; s++) begin
        logic [7:0] hashes[$];
        foreach (members[g][m]) hashes.push_back(key_hash(keys[members[g][m]], s));
        for (int d = 0; d < 256 && !placed; d++) begin
          bit [255:0] taken = used;
          bit fits = 1;
          foreach (hashes[m]) begin
            int index = int'(hashes[m] ^ 8'(d));
            if (taken[index]) fits = 0;
            taken[index] = 1'b1;
          end
          if (fits) begin
            used = taken;
            displacement[g] = {2'(s), 8'(d)};
            foreach (members[g][m]) index_of[members[g][m]] = int'(hashes[m] ^ 8'(d));
            placed = 1;
          end
        end
      end
      if (!placed) return 0;
    end
    return 1;
  endfunction

  // Table index of a key, or -1 when the placement does not hold it
  function automatic int lookup_index(logic [63:0] key, logic [9:0] displacement[128],
                                      logic [63:0] identification[256]);
    logic [9:0] entry = displacement[key_group(key)];
    int index = int'(key_hash(key, int'(entry[9:8])) ^ entry[7:0]);
    if (identification[index] == {1'b1, key[62:0]}) return index;
    return -1;
  endfunction

  // Stream filter entry

  function automatic logic [63:0] filter_entry(logic [3:0] dest_mask, bit drop, bit meter_en,
                                               int max_sdu, int increment, int tolerance);
    logic [63:0] entry = '0;
    entry[3:0] = dest_mask;
    entry[4] = drop;
    entry[5] = meter_en;
    entry[16:6] = 11'(max_sdu);
    entry[40:17] = 24'(increment);
    entry[56:41] = 16'(tolerance);
    return entry;
  endfunction

  // GCRA meter with the lookup time known only within an interval, in 1/16 cycle
  class meter_model;
    longint tat_low = 0;
    longint tat_high = 0;

    // 1 conforming, 0 not, -1 undecided within the interval
    function int judge(longint time_low, longint time_high, int tolerance);
      longint worst = time_low + longint'(tolerance) * 256 - tat_high;
      longint best = time_high + longint'(tolerance) * 256 - tat_low;
      if (worst >= 0) return 1;
      if (best < 0) return 0;
      return -1;
    endfunction

    function void debit(longint time_low, longint time_high, int length, int increment);
      longint amount = (longint'(length) * longint'(increment)) / 256;
      tat_low = ((tat_low > time_low) ? tat_low : time_low) + amount;
      tat_high = ((tat_high > time_high) ? tat_high : time_high) + amount;
    endfunction
  endclass

  // Time base: nanoseconds with 24 fraction bits, carried into seconds at 10^9
  class time_model;
    longint unsigned seconds = 0;
    longint unsigned nanoseconds = 0;
    longint unsigned fraction = 0;

    function void advance(longint cycles, logic [31:0] increment);
      longint unsigned total = fraction + (longint'(cycles) * longint'(increment[23:0]));
      nanoseconds += longint'(cycles) * longint'(increment[31:24]) + (total >> 24);
      fraction = total & 64'hFFFFFF;
      seconds += nanoseconds / 1000000000;
      nanoseconds = nanoseconds % 1000000000;
    endfunction

    function void add_offset(int offset);
      longint signed value = longint'(nanoseconds) + longint'(offset);
      if (value < 0) begin
        value += 1000000000;
        seconds -= 1;
      end else if (value >= 1000000000) begin
        value -= 1000000000;
        seconds += 1;
      end
      nanoseconds = value;
    endfunction

    function time_model copy();
      time_model other = new();
      other.seconds = seconds;
      other.nanoseconds = nanoseconds;
      other.fraction = fraction;
      return other;
    endfunction
  endclass

  // Gate control list: states in bits 31:24, interval in ns in bits 23:0, repeated every cycle_ns
  // from time 0. The intervals are cut at the cycle's end, and the last entry holds until it.
  class gate_model;
    logic [31:0] entries[$];
    longint cycle_ns = 1000000;
    bit enabled = 0;

    // Entry holding time t, with its absolute start and end
    function int entry_at(real t, output real starts, output real ends);
      longint lap = longint'($floor(t / real'(cycle_ns)));
      real position = real'(lap * cycle_ns);
      real lap_end = position + real'(cycle_ns);
      foreach (entries[j]) begin
        real stop = position + real'(entries[j][23:0]);
        if (stop > lap_end || j == entries.size() - 1) stop = lap_end;
        if (t < stop) begin
          starts = position;
          ends = stop;
          return j;
        end
        position = stop;
      end
      starts = position;
      ends = lap_end;
      return entries.size() - 1;
    endfunction

    function bit is_open(int k, real t);
      real starts, ends;
      if (!enabled) return 1;
      return entries[entry_at(t, starts, ends)][24 + k];
    endfunction

    // When gate k closes as seen at time t: over the current entry and at most the three after it,
    // later entries counting as closed
    function real close_time(int k, real t);
      real starts, ends, close;
      int j;
      if (!enabled) return t + 1.0e9;
      j = entry_at(t, starts, ends);
      if (!entries[j][24 + k]) return t;
      close = ends;
      for (int step = 1; step <= 3; step++) begin
        j = entry_at(close, starts, ends);
        if (!entries[j][24 + k]) break;
        close = ends;
      end
      return close;
    endfunction
  endclass

endpackage
