module kce_model_run;
  import kce_model_pkg::*;
  import kce_workload_pkg::*;

  kce_workload workload;
  kce_model model;
  int unsigned seed;
  int compare_bytes;

  function automatic string padded(string text, int width);
    string result = text;
    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

  function automatic void run_and_report(string name, int kind);
    int unsigned bytes_in = 0;
    model.core_reset();
    foreach (workload.records[i]) begin
      if (kind >= 0 && int'(workload.classes[i]) != kind)
        continue;
      model.add_record(workload.records[i]);
      bytes_in += workload.records[i].size();
    end
    $display("%s %7d %7d %6.3f %7d %6d %6d %6d %5d %5d %4d %6.3f",
             padded(name, 14), bytes_in, model.out_bytes.size(), real'(bytes_in) / real'(model.out_bytes.size()),
             model.literals, model.match_count, model.groups, model.history_bubbles,
             model.scrub_bubbles, model.holds, model.buffer_peak, model.estimated_bytes_per_cycle());
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("compare_bytes=%d", compare_bytes))
      compare_bytes = 8;
    workload = new(seed);
    workload.make_mixed();
    model = new(compare_bytes);

    $display("workload seed %0d, %0d records, %0d bytes, compare bytes %0d",
             seed, workload.records.size(), workload.total(), compare_bytes);
    $display("%s %7s %7s %6s %7s %6s %6s %6s %5s %5s %4s %6s",
             padded("class", 14), "in", "out", "ratio", "literal", "match", "groups", "hist", "scrub", "hold", "peak", "B/cyc");
    for (int kind = 0; kind < CLASS_COUNT; kind++)
      run_and_report(class_name(record_class_t'(kind)), kind);
    run_and_report("mixed", -1);

    $display("FIGURE model_bytes_per_cycle %0.3f", model.estimated_bytes_per_cycle());
    $finish;
  end

endmodule
