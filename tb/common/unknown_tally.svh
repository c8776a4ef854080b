// The including module sets SIGNALS and fills signal_name.
integer unknown_count [0:SIGNALS-1];
real first_unknown [0:SIGNALS-1];
integer samples [0:SIGNALS-1];
reg [8*40-1:0] signal_name [0:SIGNALS-1];

initial begin : clear_tally
  integer which;
  for (which = 0; which < SIGNALS; which = which + 1) begin
    unknown_count[which] = 0;
    samples[which] = 0;
    first_unknown[which] = 0.0;
  end
end

task automatic judge(input integer which, input is_unknown);
  begin
    samples[which] = samples[which] + 1;
    if (is_unknown) begin
      if (unknown_count[which] == 0)
        first_unknown[which] = $realtime;
      unknown_count[which] = unknown_count[which] + 1;
    end
  end
endtask

task automatic report_unknowns(inout integer failures);
  integer which;
  begin
    for (which = 0; which < SIGNALS; which = which + 1) begin
      if (samples[which] == 0) begin
        $display("FAIL %0s was never sampled", signal_name[which]);
        failures = failures + 1;
      end else if (unknown_count[which] != 0) begin
        $display("FAIL %0s unknown in %0d of %0d samples, first at %0.3f ns",
          signal_name[which], unknown_count[which], samples[which], first_unknown[which]);
        failures = failures + 1;
      end else begin
        $display("PASS %0s known in all %0d samples", signal_name[which], samples[which]);
      end
    end
  end
endtask

task automatic finish_check(input [8*16-1:0] run_name, input integer failures);
  begin
    if (failures == 0)
      $display("XRESET PASS %0s", run_name);
    else
      $display("XRESET FAIL %0s: %0d checks", run_name, failures);
    $finish;
  end
endtask
