// The including module defines run_position() and run_summary(), which give
// the place of an error and the run's closing line.
string test;
int unsigned seed;
real core_period;
int errors;
bit finishing;
realtime watchdog_ns;

task automatic fail(input string message);
  if (finishing)
    return;
  errors = errors + 1;
  $display("ERROR %0.3f ns, %s: %s", $realtime, run_position(), message);
  if (errors >= 25)
    finish_run();
endtask

task automatic finish_run();
  finishing = 1'b1;
  $display("%s", run_summary());
  if (errors == 0)
    $display("BENCH PASS");
  else
    $display("BENCH FAIL");
  $finish;
endtask

function automatic int unsigned random_range(input int unsigned low, input int unsigned high);
  return low + ($urandom % (high - low + 1));
endfunction

function automatic logic [15:0] lfsr_next(input logic [15:0] value);
  return {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
endfunction

// test, seed and core period of the run
task automatic read_options(input string bench);
  if (!$value$plusargs("test=%s", test))
    test = "workload";
  if (!$value$plusargs("seed=%d", seed))
    seed = 1;
  void'($urandom(seed));
  if (!$value$plusargs("period_ns=%f", core_period))
    core_period = 0.943;
  $display("%s %s: core period %0.3f ns, seed %0d", bench, test, core_period, seed);
endtask

// clock from the given start phase; the period is read again every cycle
task automatic run_clock(ref logic clock, ref real period, input real phase);
  real half_low;
  clock = 1'b0;
  #(phase);
  forever begin
    half_low = $floor(period * 500.0) / 1000.0;
    clock = 1'b1;
    #(period - half_low);
    clock = 1'b0;
    #(half_low);
  end
endtask

// watchdog
initial begin
  watchdog_ns = 1.0e6;
  forever begin
    #1000;
    if ($realtime > watchdog_ns) begin
      fail($sformatf("watchdog expired at %0.0f ns", watchdog_ns));
      finish_run();
    end
  end
end
