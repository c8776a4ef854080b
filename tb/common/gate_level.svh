// progress lines for long gate-level runs
real progress_ns;
initial begin
  if ($value$plusargs("progress_ns=%f", progress_ns))
    forever begin
      #(progress_ns);
      $display("progress %0.0f ns", $realtime);
      $fflush;
    end
end

// The halves of the core period are 471 and 472 ps, since the netlist copies
// run on a 1 ps time step.
initial begin
  #0.2;
  forever begin
    #0.471 core_clk = 1'b1;
    #0.472 core_clk = 1'b0;
  end
end
