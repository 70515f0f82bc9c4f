package kce_model_pkg;

  localparam int unsigned CONTROL_ADDRESS = 0;
  localparam int unsigned WINDOW_ADDRESS = 1;
  localparam int unsigned MARGIN_ADDRESS = 2;
  localparam int unsigned STATUS_ADDRESS = 3;

  localparam int unsigned HASH_ENTRIES = 2048;
  localparam int unsigned LINK_ENTRIES = 1024;
  localparam int unsigned HISTORY_BYTES = 4096;
  localparam int unsigned OLDEST_AGE = 960;
  localparam int unsigned FLOOR_SPAN = 1024;
  localparam int unsigned LONGEST_MATCH = 271;
  localparam int unsigned COST_LIMIT = 32'h000f_ffff;

  localparam bit [3:0] CODE_SCHEME1 = 4'b0001;
  localparam bit [3:0] CODE_SCHEME2 = 4'b0010;
  localparam bit [3:0] CODE_FILE_MARK = 4'b0011;
  localparam bit [3:0] CODE_END_OF_RECORD = 4'b0100;
  localparam bit [3:0] CODE_RESET1 = 4'b0101;

  localparam int unsigned BUFFER_WORDS = 6;
  localparam int unsigned HISTORY_DELAY = 5;
  localparam int unsigned HEAD_INSERT_DELAY = 2;
  localparam int unsigned QUEUE_ENTRIES = 8;
  localparam int unsigned SCRUB_BEHIND = 2;

  typedef bit [3:0][3:0][10:0] bank_hashes_t;

  class kce_model;
    byte unsigned out_bytes[$];
    int unsigned packet_ends[$];

    int unsigned literals;
    int unsigned match_count;
    int unsigned matched_bytes;
    int unsigned records;

    int unsigned in_bytes;
    int unsigned groups;
    int unsigned bubbles;
    int unsigned history_bubbles;
    int unsigned scrub_bubbles;
    int unsigned holds;
    int unsigned buffer_peak;

    local int compare_width;

    local bit enable;
    local bit scheme1_only;
    local bit [15:0] window;
    local bit [15:0] margin;

    local bit reset_next_packet;
    local bit reset_next_record;

    local bit [31:0] position;
    local bit [31:0] floor_position;
    local bit table_present[HASH_ENTRIES];
    local bit [31:0] table_position[HASH_ENTRIES];
    local bit link_present[LINK_ENTRIES];
    local bit [31:0] link_owner[LINK_ENTRIES];
    local bit [31:0] link_value[LINK_ENTRIES];
    local byte unsigned history[HISTORY_BYTES];

    local byte unsigned record_data[$];
    local bit [31:0] record_start;

    local bit scheme2;
    local int unsigned window_bytes;
    local int unsigned cost1;
    local int unsigned cost2;
    local bit [7:0] partial;
    local int partial_bits;

    local bit slot_group[HISTORY_DELAY];
    local bit [3:0] slot_verify[HISTORY_DELAY];
    local int slot_write_count[HISTORY_DELAY][4];
    local bank_hashes_t slot_write_hash[HISTORY_DELAY];
    local bit [10:0] head_queue[4][$];
    local int unsigned pending_words[4][2];
    local int unsigned scrub_debt[4];

    function new(int compare_bytes = 8);
      if (compare_bytes < 6 || compare_bytes > 9)
        $error("COMPARE_BYTES %0d outside 6..9", compare_bytes);
      compare_width = compare_bytes;
      core_reset();
    endfunction

    function void core_reset();
      out_bytes.delete();
      packet_ends.delete();
      literals = 0;
      match_count = 0;
      matched_bytes = 0;
      records = 0;

      enable = 1;
      scheme1_only = 0;
      window = 16'd2048;
      margin = 16'd16;
      reset_next_packet = 1;
      reset_next_record = 0;

      position = 0;
      floor_position = 0;
      foreach (table_position[h]) begin
        table_present[h] = 0;
        table_position[h] = 0;
      end
      foreach (link_owner[i]) begin
        link_present[i] = 0;
        link_owner[i] = 0;
        link_value[i] = 0;
      end
      foreach (history[i])
        history[i] = 0;

      scheme2 = 0;
      window_bytes = 0;
      cost1 = 0;
      cost2 = 0;
      partial = 0;
      partial_bits = 0;

      in_bytes = 0;
      groups = 0;
      bubbles = 0;
      history_bubbles = 0;
      scrub_bubbles = 0;
      holds = 0;
      buffer_peak = 0;
      for (int s = 0; s < HISTORY_DELAY; s++) begin
        slot_group[s] = 0;
        slot_verify[s] = 0;
        for (int bank = 0; bank < 4; bank++)
          slot_write_count[s][bank] = 0;
      end
      for (int bank = 0; bank < 4; bank++) begin
        head_queue[bank].delete();
        scrub_debt[bank] = 0;
      end
      for (int copy = 0; copy < 4; copy++) begin
        pending_words[copy][0] = 0;
        pending_words[copy][1] = 0;
      end
    endfunction

    function void write_register(int unsigned address, bit [31:0] data);
      case (address)
        CONTROL_ADDRESS: begin
          enable = data[0];
          scheme1_only = data[1];
          if (data[3])
            file_mark_packet();
          if (data[2])
            reset_next_record = 1;
        end
        WINDOW_ADDRESS: window = data[15:0];
        MARGIN_ADDRESS: margin = data[15:0];
        default: ;
      endcase
    endfunction

    // requests are taken at once because the model only runs between records
    function bit [31:0] read_register(int unsigned address);
      case (address)
        CONTROL_ADDRESS: return {30'd0, scheme1_only, enable};
        WINDOW_ADDRESS: return {16'd0, window};
        MARGIN_ADDRESS: return {16'd0, margin};
        STATUS_ADDRESS: return {30'd0, scheme2, 1'b0};
        default: return 0;
      endcase
    endfunction

    function real estimated_bytes_per_cycle();
      int unsigned cycles = groups + bubbles + holds;
      if (cycles == 0)
        return 0.0;
      return real'(in_bytes) / real'(cycles);
    endfunction

    function void add_record(byte unsigned data[$]);
      int unsigned count = data.size();
      int length[];
      int distance[];

      record_data = data;
      record_start = position;
      length = new[count];
      distance = new[count];

      if (reset_next_packet || reset_next_record) begin
        floor_position = record_start;
        emit_reset();
      end
      reset_next_packet = 0;
      reset_next_record = 0;

      if (count == 0)
        empty_token();
      for (int first = 0; first < count; first += 4)
        form_group(first, (count - first < 4) ? count - first : 4, length, distance);

      parse(length, distance);
      put_control(CODE_END_OF_RECORD);
      end_packet();
      records++;

      foreach (data[i])
        history[(record_start + i) % HISTORY_BYTES] = data[i];
      position = record_start + count;
      in_bytes += count;
    endfunction

    local function byte unsigned byte_at(bit [31:0] at);
      bit [31:0] offset = at - record_start;
      if (offset < record_data.size())
        return record_data[offset];
      return history[at % HISTORY_BYTES];
    endfunction

    local function bit [10:0] hash_at(int offset);
      bit [10:0] b0 = {3'd0, record_data[offset]};
      bit [10:0] b1 = {3'd0, record_data[offset + 1]};
      bit [10:0] b2 = {3'd0, record_data[offset + 2]};
      return (b0 << 3) ^ (b1 << 1) ^ b2 ^ (b0 >> 5);
    endfunction

    // ages use the 16-bit difference; the 32-bit age keeps an entry older than a
    // whole history from ever aliasing back into the window
    local function bit candidate_valid(bit [31:0] candidate, bit [31:0] at);
      bit [15:0] age = 16'(at - candidate);
      bit [31:0] since_floor = at - floor_position;
      if (at - candidate >= FLOOR_SPAN)
        return 0;
      if (age == 0 || 32'(age) > OLDEST_AGE)
        return 0;
      if (since_floor < FLOOR_SPAN && 32'(age) > since_floor)
        return 0;
      return 1;
    endfunction

    local function int verify_length(bit [31:0] candidate, int offset);
      int matched = 0;
      while (matched < compare_width && offset + matched < record_data.size()) begin
        if (byte_at(candidate + matched) != record_data[offset + matched])
          break;
        matched++;
      end
      return matched;
    endfunction

    local function void form_group(int first, int count, ref int length[], ref int distance[]);
      bit has_hash[4];
      bit [10:0] hash[4];
      bit granted[4];
      bit has_c0[4];
      bit forwarded[4];
      int source_lane[4];
      bit [31:0] c0[4];
      bit c0_valid[4];
      bit has_c1[4];
      bit [31:0] c1[4];
      bit c1_valid[4];
      bit verified1[4];
      bit link_busy[4];
      bit channel_busy[4];
      int reads[4];
      int write_count[4];
      bank_hashes_t write_hash = 0;
      bit [3:0] verify;
      int size = record_data.size();

      // hashes
      for (int k = 0; k < 4; k++) begin
        has_hash[k] = (k < count) && (first + k + 2 < size);
        hash[k] = has_hash[k] ? hash_at(first + k) : 11'd0;
      end

      // grants, head reads and head writes per bank
      for (int bank = 0; bank < 4; bank++) begin
        reads[bank] = 0;
        write_count[bank] = 0;
      end
      for (int k = 0; k < 4; k++) begin
        bit seen = 0;
        granted[k] = 0;
        if (!has_hash[k])
          continue;
        for (int j = 0; j < k; j++)
          if (has_hash[j] && hash[j] == hash[k])
            seen = 1;
        if (seen)
          continue;
        if (reads[hash[k][1:0]] < 2) begin
          granted[k] = 1;
          reads[hash[k][1:0]]++;
        end
        write_hash[hash[k][1:0]][write_count[hash[k][1:0]]] = hash[k];
        write_count[hash[k][1:0]]++;
      end

      // first candidate
      for (int k = 0; k < 4; k++) begin
        bit [31:0] at = record_start + first + k;
        has_c0[k] = 0;
        forwarded[k] = 0;
        source_lane[k] = -1;
        c0[k] = 0;
        if (has_hash[k]) begin
          for (int j = 0; j < k; j++)
            if (has_hash[j] && hash[j] == hash[k])
              source_lane[k] = j;
          if (source_lane[k] >= 0) begin
            has_c0[k] = 1;
            forwarded[k] = 1;
            c0[k] = record_start + first + source_lane[k];
          end else if (granted[k] && table_present[hash[k]]) begin
            has_c0[k] = 1;
            c0[k] = table_position[hash[k]];
          end
        end
        c0_valid[k] = has_c0[k] && candidate_valid(c0[k], at);
      end

      // second candidate
      for (int t = 0; t < 4; t++)
        link_busy[t] = 0;
      for (int k = 0; k < 4; k++) begin
        bit [31:0] at = record_start + first + k;
        has_c1[k] = 0;
        c1[k] = 0;
        if (forwarded[k]) begin
          has_c1[k] = has_c0[source_lane[k]];
          c1[k] = c0[source_lane[k]];
        end else if (c0_valid[k]) begin
          int link_table = int'(c0[k] % 4);
          if (!link_busy[link_table]) begin
            link_busy[link_table] = 1;
            if (link_present[c0[k] % LINK_ENTRIES] && link_owner[c0[k] % LINK_ENTRIES] == c0[k]) begin
              has_c1[k] = 1;
              c1[k] = link_value[c0[k] % LINK_ENTRIES];
            end
          end
        end
        c1_valid[k] = has_c1[k] && c1[k] != c0[k] && candidate_valid(c1[k], at);
      end

      // copy assignment
      for (int k = 0; k < 4; k++) begin
        channel_busy[k] = c0_valid[k];
        verified1[k] = 0;
      end
      for (int k = 0; k < 4; k++) begin
        if (!c1_valid[k])
          continue;
        for (int channel = 0; channel < 4; channel++) begin
          if (!channel_busy[channel]) begin
            channel_busy[channel] = 1;
            verified1[k] = 1;
            break;
          end
        end
      end
      for (int k = 0; k < 4; k++)
        verify[k] = channel_busy[k];

      // lengths and chosen candidate
      for (int k = 0; k < count; k++) begin
        bit [31:0] at = record_start + first + k;
        int length0 = c0_valid[k] ? verify_length(c0[k], first + k) : 0;
        int length1 = verified1[k] ? verify_length(c1[k], first + k) : 0;
        if (length1 > length0) begin
          length[first + k] = length1;
          distance[first + k] = int'(16'(at - c1[k]));
        end else begin
          length[first + k] = length0;
          distance[first + k] = c0_valid[k] ? int'(16'(at - c0[k])) : 0;
        end
      end

      // table and link inserts
      for (int k = 0; k < 4; k++) begin
        bit [31:0] at = record_start + first + k;
        if (!has_hash[k])
          continue;
        link_present[at % LINK_ENTRIES] = 1;
        link_owner[at % LINK_ENTRIES] = at;
        link_value[at % LINK_ENTRIES] = has_c0[k] ? c0[k] : at;
        table_present[hash[k]] = 1;
        table_position[hash[k]] = at;
      end

      timeline_group(count, verify, reads, write_count, write_hash, record_start + first, first + count == size);
    endfunction

    local function void parse(ref int length[], ref int distance[]);
      int size = record_data.size();
      int start = 0;
      while (start < size) begin
        if (length[start] >= 2) begin
          int match_distance = distance[start];
          int last = start + length[start] - 1;
          bit [31:0] source;
          for (int q = start + 1; q <= last + 1 && q < size && last < start + LONGEST_MATCH - 1; q++)
            if (distance[q] == match_distance && length[q] >= 1 && q + length[q] - 1 > last)
              last = q + length[q] - 1;
          if (last > start + LONGEST_MATCH - 1)
            last = start + LONGEST_MATCH - 1;
          source = record_start + start - match_distance;
          send_match(start, last - start + 1, 10'(source - floor_position));
          start = last + 1;
        end else begin
          send_literal(record_data[start]);
          start++;
        end
      end
    endfunction

    local function void put_bits(bit [31:0] value, int width);
      for (int i = width - 1; i >= 0; i--) begin
        partial = {partial[6:0], value[i]};
        partial_bits++;
        if (partial_bits == 8) begin
          out_bytes.push_back(partial);
          partial = 0;
          partial_bits = 0;
        end
      end
    endfunction

    local function void put_control(bit [3:0] code);
      put_bits(32'h1ff, 9);
      put_bits(32'(code), 4);
    endfunction

    local function void end_packet();
      if (partial_bits != 0)
        put_bits(0, 8 - partial_bits);
      packet_ends.push_back(out_bytes.size() - 1);
    endfunction

    local function void emit_reset();
      put_control(CODE_RESET1);
      put_control(CODE_SCHEME1);
      scheme2 = 0;
      window_bytes = 0;
      cost1 = 0;
      cost2 = 0;
    endfunction

    local function void file_mark_packet();
      if (reset_next_packet) begin
        floor_position = position;
        emit_reset();
      end
      reset_next_packet = 0;
      put_control(CODE_FILE_MARK);
      end_packet();
      empty_token();
    endfunction

    local function void count_field(int length, output bit [31:0] value, output int width);
      if (length == 2) begin
        value = 0;
        width = 2;
      end else if (length == 3) begin
        value = 1;
        width = 2;
      end else if (length < 8) begin
        value = 32'b1000 | (length - 4);
        width = 4;
      end else if (length < 16) begin
        value = 32'b110000 | (length - 8);
        width = 6;
      end else if (length < 32) begin
        value = 32'b1110_0000 | (length - 16);
        width = 8;
      end else begin
        value = 32'b1111_0000_0000 | (length - 32);
        width = 12;
      end
    endfunction

    local function int unsigned saturate(int unsigned value);
      return (value > COST_LIMIT) ? COST_LIMIT : value;
    endfunction

    local function void send_literal(byte unsigned value);
      literals++;
      window_bytes = saturate(window_bytes + 1);
      cost1 = saturate(cost1 + 9);
      cost2 = saturate(cost2 + 8 + (value == 8'hff));
      if (scheme2)
        put_raw(value);
      else
        put_bits(32'(value), 9);
      close_window();
    endfunction

    local function void send_match(int offset, int length, bit [9:0] displacement);
      bit [31:0] field;
      int width;
      int unsigned raw_bits = 0;
      match_count++;
      matched_bytes += length;
      count_field(length, field, width);
      for (int i = 0; i < length; i++)
        raw_bits += 8 + (record_data[offset + i] == 8'hff);
      window_bytes = saturate(window_bytes + length);
      cost1 = saturate(cost1 + 1 + width + 10);
      cost2 = saturate(cost2 + raw_bits);
      if (scheme2) begin
        for (int i = 0; i < length; i++)
          put_raw(record_data[offset + i]);
      end else begin
        put_bits(1, 1);
        put_bits(field, width);
        put_bits(32'(displacement), 10);
      end
      close_window();
    endfunction

    local function void put_raw(byte unsigned value);
      put_bits(32'(value), 8);
      if (value == 8'hff)
        put_bits(0, 1);
    endfunction

    local function void close_window();
      if (window == 0 || window_bytes < window)
        return;
      if (!scheme2 && !scheme1_only && cost1 > cost2 + 32'(margin)) begin
        put_control(CODE_SCHEME2);
        scheme2 = 1;
      end else if (scheme2 && (scheme1_only || cost2 > cost1 + 32'(margin))) begin
        put_control(CODE_SCHEME1);
        scheme2 = 0;
      end
      window_bytes = 0;
      cost1 = 0;
      cost2 = 0;
    endfunction

    local function void timeline_group(int count, bit [3:0] verify, int reads[4], int write_count[4],
                                       bank_hashes_t write_hash, bit [31:0] first_position, bit record_end);
      bit [31:0] last_position = first_position + count - 1;
      bit words[$];

      // words written by this group
      // a record's last partial word is written at the record end and again when the
      // next record completes it, so short records cost an extra write
      for (int k = 0; k < count; k++) begin
        bit [31:0] at = first_position + k;
        if (at[2:0] == 3'd7)
          words.push_back(at[3]);
      end
      if (record_end && count > 0 && last_position[2:0] != 3'd7)
        words.push_back(last_position[3]);

      // bubbles and holds ahead of the group
      forever begin
        if (history_needs_bubble()) begin
          history_bubbles++;
          bubbles++;
        end else if (scrub_needs_bubble()) begin
          scrub_bubbles++;
          bubbles++;
        end else if (head_needs_hold(write_count)) begin
          holds++;
        end else begin
          break;
        end
        idle_cycle();
      end

      groups++;
      timeline_cycle(1, verify, reads, write_count, write_hash, words);

      // scrub demand
      for (int k = 0; k < count; k++) begin
        bit [31:0] at = first_position + k;
        if (at[5:0] == 6'd63)
          for (int bank = 0; bank < 4; bank++)
            scrub_debt[bank]++;
      end
    endfunction

    local function void empty_token();
      int none[4] = '{0, 0, 0, 0};
      timeline_group(0, 4'd0, none, none, 0, position, 0);
    endfunction

    local function void idle_cycle();
      int none[4] = '{0, 0, 0, 0};
      bit no_words[$];
      timeline_cycle(0, 4'd0, none, none, 0, no_words);
    endfunction

    // bubbles and holds already in flight free one word per bank in every copy, so only
    // the words beyond them count toward the buffer limit
    local function bit history_needs_bubble();
      int unsigned free_slots = 0;
      for (int s = 0; s < HISTORY_DELAY; s++)
        free_slots += !slot_group[s];
      for (int copy = 0; copy < 4; copy++) begin
        int unsigned uncovered = 0;
        for (int bank = 0; bank < 2; bank++)
          if (pending_words[copy][bank] > free_slots)
            uncovered += pending_words[copy][bank] - free_slots;
        if (uncovered >= BUFFER_WORDS - 3)
          return 1;
      end
      return 0;
    endfunction

    local function bit scrub_needs_bubble();
      for (int bank = 0; bank < 4; bank++)
        if (scrub_debt[bank] >= SCRUB_BEHIND)
          return 1;
      return 0;
    endfunction

    local function bit head_needs_hold(int write_count[4]);
      for (int bank = 0; bank < 4; bank++) begin
        int entries = head_queue[bank].size() + write_count[bank];
        for (int s = 0; s < HEAD_INSERT_DELAY; s++)
          entries += slot_write_count[s][bank];
        if (entries > QUEUE_ENTRIES)
          return 1;
      end
      return 0;
    endfunction

    local function void timeline_cycle(bit group, bit [3:0] verify, int reads[4], int write_count[4],
                                       bank_hashes_t write_hash, bit words[$]);
      int last = HISTORY_DELAY - 1;

      // head ports
      for (int bank = 0; bank < 4; bank++) begin
        int free_ports = 2 - reads[bank];
        if (free_ports > 0 && scrub_debt[bank] > 0) begin
          scrub_debt[bank]--;
          free_ports--;
        end
        while (free_ports > 0 && head_queue[bank].size() > 0) begin
          void'(head_queue[bank].pop_front());
          free_ports--;
        end
      end

      // head inserts
      for (int bank = 0; bank < 4; bank++)
        for (int i = 0; i < slot_write_count[HEAD_INSERT_DELAY - 1][bank]; i++) begin
          bit [10:0] entry = slot_write_hash[HEAD_INSERT_DELAY - 1][bank][i];
          bit merged = 0;
          for (int j = 0; j < head_queue[bank].size(); j++)
            if (head_queue[bank][j] == entry)
              merged = 1;
          if (!merged)
            head_queue[bank].push_back(entry);
        end

      // history writes
      for (int copy = 0; copy < 4; copy++)
        if (!(slot_group[last] && slot_verify[last][copy]))
          for (int bank = 0; bank < 2; bank++)
            if (pending_words[copy][bank] > 0)
              pending_words[copy][bank]--;

      // history arrivals
      foreach (words[i])
        for (int copy = 0; copy < 4; copy++)
          pending_words[copy][words[i]]++;
      for (int copy = 0; copy < 4; copy++)
        if (pending_words[copy][0] + pending_words[copy][1] > buffer_peak)
          buffer_peak = pending_words[copy][0] + pending_words[copy][1];

      // shift
      for (int s = last; s > 0; s--) begin
        slot_group[s] = slot_group[s - 1];
        slot_verify[s] = slot_verify[s - 1];
        slot_write_count[s] = slot_write_count[s - 1];
        slot_write_hash[s] = slot_write_hash[s - 1];
      end
      slot_group[0] = group;
      slot_verify[0] = verify;
      slot_write_count[0] = write_count;
      slot_write_hash[0] = write_hash;
    endfunction

  endclass

endpackage
