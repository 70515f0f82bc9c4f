module kce_model_check;
  import kce_model_pkg::*;
  import kce_workload_pkg::*;

  kce_workload workload;
  kce_model model;

  byte_queue_t expected_items[$];
  bit expected_marks[$];
  bit expected_resets[$];
  bit reset_due;
  int unsigned expected_bytes;
  int unsigned failures;
  bit corrupt;

  byte_queue_t decoded_items[$];
  bit decoded_marks[$];
  bit decoded_resets[$];
  int unsigned decoded_ends[$];
  string decode_error;

  byte unsigned stream[$];
  int bit_index;
  int bit_count;

  function automatic bit stream_bit(int index);
    byte unsigned current = stream[index / 8];
    int lane = 7 - index % 8;
    return current[lane];
  endfunction

  function automatic bit [31:0] take(int width);
    bit [31:0] value = 0;
    for (int i = 0; i < width; i++) begin
      value = {value[30:0], stream_bit(bit_index)};
      bit_index++;
    end
    return value;
  endfunction

  function automatic bit control_ahead();
    if (bit_index + 13 > bit_count)
      return 0;
    for (int i = 0; i < 9; i++)
      if (!stream_bit(bit_index + i))
        return 0;
    return 1;
  endfunction

  function automatic int count_field();
    if (take(1) == 0)
      return 2 + int'(take(1));
    if (take(1) == 0)
      return 4 + int'(take(2));
    if (take(1) == 0)
      return 8 + int'(take(3));
    if (take(1) == 0)
      return 16 + int'(take(4));
    return 32 + int'(take(8));
  endfunction

  // the decoder keeps its own history addressed from the last Reset 1, as a reader of
  // the tape would, so a bad floor or displacement shows up as wrong bytes
  function automatic bit decode(byte_queue_t bytes);
    byte unsigned window[1024];
    int unsigned written = 0;
    bit scheme2 = 0;
    bit in_packet = 0;
    bit packet_reset = 0;
    bit scheme_due = 0;
    byte_queue_t item;

    stream = bytes;
    bit_index = 0;
    bit_count = 8 * stream.size();
    decoded_items.delete();
    decoded_marks.delete();
    decoded_resets.delete();
    decoded_ends.delete();
    decode_error = "";

    while (bit_index < bit_count) begin
      if (control_ahead()) begin
        bit [3:0] code;
        void'(take(9));
        code = 4'(take(4));
        if (scheme_due && code != 4'b0001) begin
          decode_error = $sformatf("Reset 1 without Scheme 1 at bit %0d", bit_index);
          return 0;
        end
        scheme_due = 0;
        if (decoded_items.size() == 0 && !in_packet && code != 4'b0101) begin
          decode_error = "stream does not start with Reset 1";
          return 0;
        end
        case (code)
          4'b0101: begin
            if (in_packet) begin
              decode_error = $sformatf("Reset 1 inside a packet at bit %0d", bit_index);
              return 0;
            end
            written = 0;
            scheme2 = 0;
            packet_reset = 1;
            scheme_due = 1;
          end
          4'b0001: scheme2 = 0;
          4'b0010: scheme2 = 1;
          4'b0100, 4'b0011: begin
            if (code == 4'b0011 && item.size() != 0) begin
              decode_error = $sformatf("file mark inside a record at bit %0d", bit_index);
              return 0;
            end
            while (bit_index % 8 != 0)
              if (take(1) != 0) begin
                decode_error = $sformatf("pad bit set at bit %0d", bit_index - 1);
                return 0;
              end
            decoded_items.push_back(item);
            decoded_marks.push_back(code == 4'b0011);
            decoded_resets.push_back(packet_reset);
            packet_reset = 0;
            decoded_ends.push_back(bit_index / 8 - 1);
            item.delete();
            in_packet = 0;
            continue;
          end
          default: begin
            decode_error = $sformatf("control code %b at bit %0d", code, bit_index);
            return 0;
          end
        endcase
        in_packet = 1;
        continue;
      end

      if (bit_index + 9 > bit_count) begin
        decode_error = $sformatf("stream ends inside a symbol at bit %0d", bit_index);
        return 0;
      end
      in_packet = 1;
      if (scheme_due) begin
        decode_error = $sformatf("Reset 1 without Scheme 1 at bit %0d", bit_index);
        return 0;
      end

      if (scheme2) begin
        byte unsigned value = 8'(take(8));
        if (value == 8'hff && take(1) != 0) begin
          decode_error = $sformatf("escape bit set at bit %0d", bit_index - 1);
          return 0;
        end
        window[written % 1024] = value;
        written++;
        item.push_back(value);
      end else if (take(1) == 0) begin
        byte unsigned value = 8'(take(8));
        window[written % 1024] = value;
        written++;
        item.push_back(value);
      end else begin
        int length = count_field();
        int unsigned displacement = take(10);
        int unsigned age = (written - displacement) % 1024;
        if (age == 0 || age > 960 || age > written) begin
          decode_error = $sformatf("copy of %0d bytes at displacement %0d reaches age %0d with %0d bytes since reset",
                                   length, displacement, age, written);
          return 0;
        end
        for (int i = 0; i < length; i++) begin
          byte unsigned value = window[(written - age) % 1024];
          window[written % 1024] = value;
          written++;
          item.push_back(value);
        end
      end
    end

    if (in_packet) begin
      decode_error = "stream ends inside a packet";
      return 0;
    end
    return 1;
  endfunction

  function automatic void feed_record(byte_queue_t data);
    model.add_record(data);
    expected_items.push_back(data);
    expected_marks.push_back(0);
    expected_resets.push_back(reset_due || expected_items.size() == 1);
    reset_due = 0;
    expected_bytes += data.size();
  endfunction

  function automatic void feed_control(bit [31:0] data);
    byte_queue_t none;
    model.write_register(0, data);
    if (data[3]) begin
      expected_items.push_back(none);
      expected_marks.push_back(1);
      expected_resets.push_back(expected_items.size() == 1);
    end
    if (data[2])
      reset_due = 1;
  endfunction

  function automatic void start_case(int compare_bytes);
    model = new(compare_bytes);
    expected_items.delete();
    expected_marks.delete();
    expected_resets.delete();
    reset_due = 0;
    expected_bytes = 0;
  endfunction

  function automatic void finish_case(string name);
    byte_queue_t bytes = model.out_bytes;
    string problem = "";

    int middle = bytes.size() / 2;

    if (corrupt && failures == 0 && bytes.size() > 0)
      bytes[middle] ^= 8'h10;

    if (!decode(bytes))
      problem = decode_error;
    else if (decoded_items.size() != expected_items.size())
      problem = $sformatf("%0d packets decoded, %0d expected", decoded_items.size(), expected_items.size());
    else if (decoded_ends != model.packet_ends)
      problem = "packet ends differ from the model's list";
    else if (model.literals + model.matched_bytes != expected_bytes)
      problem = $sformatf("%0d literal and %0d matched bytes for %0d input bytes",
                          model.literals, model.matched_bytes, expected_bytes);
    else
      foreach (expected_items[i])
        if (decoded_items[i] != expected_items[i] || decoded_marks[i] != expected_marks[i]
            || decoded_resets[i] != expected_resets[i]) begin
          problem = $sformatf("packet %0d differs (%0d bytes decoded, %0d expected)",
                              i, decoded_items[i].size(), expected_items[i].size());
          break;
        end

    if (problem == "")
      $display("case %s: %0d packets, %0d bytes in, %0d bytes out", name, expected_items.size(),
               expected_bytes, model.out_bytes.size());
    else begin
      $display("case %s: FAIL, %s", name, problem);
      failures++;
    end
  endfunction

  function automatic byte_queue_t repeated(byte unsigned value, int count);
    byte_queue_t data;
    repeat (count) data.push_back(value);
    return data;
  endfunction

  function automatic byte_queue_t from_text(string text);
    byte_queue_t data;
    foreach (text[i])
      data.push_back(text[i]);
    return data;
  endfunction

  initial begin
    byte_queue_t empty;
    failures = 0;
    corrupt = $test$plusargs("corrupt");
    workload = new(1);
    workload.make_mixed();

    // mixed workload per compare width
    for (int width = 6; width <= 9; width++) begin
      start_case(width);
      foreach (workload.records[i])
        feed_record(workload.records[i]);
      finish_case($sformatf("mixed, compare %0d", width));
    end

    // requests between records
    start_case(8);
    feed_control(32'h9);
    foreach (workload.records[i]) begin
      if (i % 5 == 2)
        feed_control(32'h5);
      if (i % 7 == 3)
        feed_control(32'h9);
      if (i % 11 == 4)
        feed_control(32'hd);
      feed_record(workload.records[i]);
    end
    feed_control(32'h9);
    finish_case("history reset, file mark");

    // scheme fallback settings
    start_case(8);
    model.write_register(1, 32'd64);
    model.write_register(2, 32'd0);
    foreach (workload.records[i]) begin
      if (i == 12)
        model.write_register(0, 32'h3);
      if (i == 18)
        model.write_register(0, 32'h1);
      if (i == 20)
        model.write_register(1, 32'd0);
      feed_record(workload.records[i]);
    end
    finish_case("window 64, margin 0");

    // short, empty and extreme records
    start_case(8);
    feed_record(empty);
    feed_record(from_text("a"));
    feed_record(from_text("ab"));
    feed_record(from_text("abc"));
    feed_record(empty);
    feed_record(from_text("abcabcabcabc"));
    feed_record(repeated(8'h00, 5000));
    feed_record(repeated(8'hff, 3000));
    model.write_register(1, 32'd16);
    feed_record(repeated(8'hff, 700));
    feed_record(from_text("banana banana banana bandana"));
    feed_control(32'h4);
    feed_record(repeated(8'h00, 300));
    feed_record(empty);
    finish_case("short and extreme records");

    if (failures == 0)
      $display("MODEL CHECK PASS");
    else begin
      $display("MODEL CHECK FAIL (%0d cases)", failures);
      $error("model check failed");
    end
    $finish;
  end

endmodule
