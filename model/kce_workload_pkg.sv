package kce_workload_pkg;

  typedef enum int {
    TEXT_RECORD,
    STRUCTURED_RECORD,
    RUN_RECORD,
    INCOMPRESSIBLE_RECORD
  } record_class_t;

  typedef byte unsigned byte_queue_t[$];

  localparam int unsigned CLASS_COUNT = 4;
  localparam int unsigned TOTAL_BYTES = 49152;
  localparam int unsigned SHORTEST_RECORD = 64;
  localparam int unsigned LONGEST_RECORD = 8192;

  function automatic string class_name(record_class_t kind);
    case (kind)
      TEXT_RECORD: return "text";
      STRUCTURED_RECORD: return "structured";
      RUN_RECORD: return "runs";
      default: return "incompressible";
    endcase
  endfunction

  class kce_workload;
    byte unsigned records[$][$];
    record_class_t classes[$];

    local bit [31:0] state;
    local int unsigned entry_counter;
    local bit [31:0] timestamp;

    local string vocabulary[] = '{
      "the", "tape", "drive", "data", "record", "block", "file", "mark",
      "write", "read", "head", "track", "error", "buffer", "host", "compression",
      "cartridge", "library", "backup", "archive", "volume", "label", "status", "media",
      "format", "stream", "density", "position", "of", "and", "to", "in",
      "is", "for", "with", "on", "a", "from", "each", "after",
      "before", "all"
    };

    local string locations[] = '{
      "SLOT=01 ", "SLOT=02 ", "SLOT=17 ", "BAY=A3  ", "BAY=C1  ", "PORT=IE "
    };

    function new(int unsigned seed = 1);
      reseed(seed);
    endfunction

    // xorshift never leaves zero, so a zero seed is replaced by a fixed odd value
    function void reseed(int unsigned seed);
      state = (seed == 0) ? 32'h2545_f491 : seed;
      repeat (8) void'(next());
      entry_counter = 0;
      timestamp = 32'h0001_0000;
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      return next() % limit;
    endfunction

    function int unsigned total();
      int unsigned sum = 0;
      foreach (records[i])
        sum += records[i].size();
      return sum;
    endfunction

    function void make_mixed();
      int unsigned budget[CLASS_COUNT];
      record_class_t plan_class[$];
      int unsigned plan_length[$];

      records.delete();
      classes.delete();
      budget[TEXT_RECORD] = TOTAL_BYTES * 30 / 100 + 1;
      budget[STRUCTURED_RECORD] = TOTAL_BYTES * 25 / 100;
      budget[RUN_RECORD] = TOTAL_BYTES * 15 / 100 + 1;
      budget[INCOMPRESSIBLE_RECORD] = TOTAL_BYTES - budget[TEXT_RECORD] - budget[STRUCTURED_RECORD] - budget[RUN_RECORD];

      // record lengths per class
      for (int kind = 0; kind < CLASS_COUNT; kind++) begin
        int unsigned remaining = budget[kind];
        while (remaining > 0) begin
          int unsigned length = draw_length();
          if (length > remaining)
            length = remaining;
          if (remaining - length > 0 && remaining - length < SHORTEST_RECORD)
            length = (remaining >= 2 * SHORTEST_RECORD) ? remaining - SHORTEST_RECORD : remaining;
          plan_class.push_back(record_class_t'(kind));
          plan_length.push_back(length);
          remaining -= length;
        end
      end

      // shuffle
      for (int i = plan_class.size() - 1; i > 0; i--) begin
        int j = below(i + 1);
        record_class_t kind = plan_class[i];
        int unsigned length = plan_length[i];
        plan_class[i] = plan_class[j];
        plan_length[i] = plan_length[j];
        plan_class[j] = kind;
        plan_length[j] = length;
      end

      foreach (plan_class[i]) begin
        records.push_back(make_record(plan_class[i], plan_length[i]));
        classes.push_back(plan_class[i]);
      end
    endfunction

    // one octave in seven, then uniform within it, so short records are common
    function int unsigned draw_length();
      int unsigned octave = below(7);
      int unsigned base = SHORTEST_RECORD << octave;
      int unsigned length = base + below(base);
      return (length > LONGEST_RECORD) ? LONGEST_RECORD : length;
    endfunction

    function byte_queue_t make_record(record_class_t kind, int unsigned length);
      case (kind)
        TEXT_RECORD: return make_text(length);
        STRUCTURED_RECORD: return make_structured(length);
        RUN_RECORD: return make_runs(length);
        default: return make_incompressible(length);
      endcase
    endfunction

    function byte_queue_t make_text(int unsigned length);
      byte_queue_t data;
      int unsigned words_left = 0;
      bit capital = 1;
      while (data.size() < length) begin
        string word;
        if (words_left == 0)
          words_left = 5 + below(10);
        if (below(16) == 0)
          word = $sformatf("%0d", below(4096));
        else
          word = vocabulary[below(vocabulary.size())];
        for (int i = 0; i < word.len(); i++) begin
          byte unsigned character = word[i];
          if (capital && i == 0 && character >= "a" && character <= "z")
            character = character - 8'd32;
          data.push_back(character);
        end
        capital = 0;
        words_left--;
        if (words_left == 0) begin
          data.push_back(".");
          capital = 1;
          data.push_back(below(4) == 0 ? 8'h0a : " ");
        end else if (below(12) == 0) begin
          data.push_back(",");
          data.push_back(" ");
        end else begin
          data.push_back(" ");
        end
      end
      return data[0:length-1];
    endfunction

    function byte_queue_t make_structured(int unsigned length);
      byte_queue_t data;
      string location = locations[below(locations.size())];
      string counter;
      while (data.size() < length) begin
        bit [15:0] value = 16'(next());
        entry_counter++;
        timestamp += 1 + below(16);
        counter = $sformatf("ID%06d", entry_counter % 1000000);
        for (int i = 0; i < 8; i++)
          data.push_back(counter[i]);
        data.push_back(8'h01 << below(4));
        data.push_back(8'h00);
        for (int i = 3; i >= 0; i--)
          data.push_back(timestamp[8*i +: 8]);
        for (int i = 0; i < 8; i++)
          data.push_back(location[i]);
        data.push_back(value[15:8]);
        data.push_back(value[7:0]);
        repeat (6) data.push_back(8'h00);
        data.push_back(8'h0d);
        data.push_back(8'h0a);
      end
      return data[0:length-1];
    endfunction

    function byte_queue_t make_runs(int unsigned length);
      byte_queue_t data;
      while (data.size() < length) begin
        int unsigned choice = below(8);
        if (choice < 4) begin
          repeat (16 + below(497)) data.push_back(8'h00);
        end else if (choice < 7) begin
          byte unsigned fill = 8'(next());
          repeat (4 + below(125)) data.push_back(fill);
        end else begin
          repeat (1 + below(8)) data.push_back(8'(next()));
        end
      end
      return data[0:length-1];
    endfunction

    function byte_queue_t make_incompressible(int unsigned length);
      byte_queue_t data;
      repeat (length) data.push_back(8'(next()));
      return data;
    endfunction

  endclass

endpackage
