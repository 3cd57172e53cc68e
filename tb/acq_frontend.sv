module acq_frontend (
  output logic       sample_clk,
  output logic [1:0] sample_i,
  output logic [1:0] sample_q,
  output logic       capture_trigger
);

  localparam int SNAPSHOT = 32768;

  realtime    period = 244.140625;
  realtime    phase;
  bit         running;
  logic [3:0] snapshot [SNAPSHOT];
  longint     edges;
  realtime    last_rise;
  realtime    next_rise;
  realtime    launch_delay;

  // The snapshot is aligned to a trigger: first_edge takes sample 0.
  longint     first_edge = -1;
  realtime    first_time;
  realtime    trigger_time;
  bit         first_seen;

  initial begin
    sample_clk = 1'b0;
    sample_i = 2'b00;
    sample_q = 2'b00;
    capture_trigger = 1'b0;
  end

  // CLOCK
  // Edges are placed on an exact grid, so the rounding of each delay to the time precision does not
  // add up over a capture.
  initial begin
    realtime next;

    wait (running);
    #(phase);
    next = $realtime;
    forever begin
      sample_clk = 1'b1;
      next += period / 2.0;
      next_rise = next + period / 2.0;
      #(next - $realtime);
      sample_clk = 1'b0;
      next += period / 2.0;
      #(next - $realtime);
    end
  end

  // SAMPLES
  // Each value is launched after the edge before the one that takes it, at most 110 ns after it.
  always @(posedge sample_clk) begin
    longint taken;

    edges++;
    last_rise = $realtime;
    if (edges == first_edge) begin
      first_time = $realtime;
      first_seen = 1'b1;
    end
    taken = edges + 1;
    launch_delay = (period * 0.45 < 110.0) ? period * 0.45 : 110.0;
    #(launch_delay);
    if (first_edge >= 0 && taken >= first_edge && taken < first_edge + SNAPSHOT)
      {sample_i, sample_q} = snapshot[taken - first_edge];
    else
      {sample_i, sample_q} = 4'($urandom);
  end

  task automatic start(input realtime new_period, input realtime new_phase);
    period = new_period;
    phase = new_phase;
    running = 1'b1;
  endtask

  task automatic load(input string path, output bit loaded);
    int file;

    for (int n = 0; n < SNAPSHOT; n++)
      snapshot[n] = 4'($urandom);
    file = $fopen(path, "r");
    loaded = file != 0;
    if (loaded) begin
      $fclose(file);
      $readmemh(path, snapshot);
    end
  endtask

  // Raises the trigger at the given time, moved clear of a sample clock edge, and holds it for a
  // number of sample periods. With align set the snapshot follows it: the first edge that samples the
  // trigger high is t, and edge t + 2 takes sample 0.
  task automatic trigger_at(input realtime when, input bit align, input int high_periods);
    if (when > $realtime)
      #(when - $realtime);
    if (next_rise - $realtime < 2.0)
      #(4.0);
    else if ($realtime - last_rise < 2.0)
      #(2.0);
    capture_trigger = 1'b1;
    trigger_time = $realtime;
    if (align) begin
      first_seen = 1'b0;
      first_edge = edges + 3;
    end
    repeat (high_periods) @(posedge sample_clk);
    #(period * 0.3);
    capture_trigger = 1'b0;
  endtask

  task automatic set_trigger(input bit level);
    capture_trigger = level;
    if (level)
      trigger_time = $realtime;
  endtask

  // Drops the alignment, so that every sample is noise from here on.
  task automatic unalign();
    first_edge = -1;
    first_seen = 1'b0;
  endtask

endmodule
