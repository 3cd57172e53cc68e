module acq_ring_host (
  input  wire  ring_clk,
  input  wire  rst_n,
  input  wire  ring_out,
  output logic ring_in,
  output logic ring_latch
);

  realtime     drive_delay = 45.0;   // inputs launched 45 ns after the ring clock edge
  int          errors;

  // FRAME BOOKKEEPING
  logic [39:0] shifted_frame;
  bit          shifted_complete;
  bit          latch_pending;
  logic [39:0] latched_frame;
  realtime     latched_time = -1.0;
  bit          latched_valid;
  realtime     ready_time = -1.0;
  bit          ready_valid;
  bit          busy;
  bit          reset_seen;

  initial begin
    ring_in = 1'b0;
    ring_latch = 1'b0;
  end

  // The host lowers ring_latch right after the latch edge unless the next frame has already started.
  // A latch held for a second edge would execute the response as a new frame, which rewrites a
  // register with its old value.
  always @(posedge ring_clk) begin
    if (latch_pending) begin
      latch_pending = 1'b0;
      latched_frame = shifted_frame;
      latched_time = $realtime;
      latched_valid = shifted_complete && rst_n;
      shifted_complete = 1'b0;
      ready_time = $realtime + drive_delay;
      ready_valid = latched_valid;
      #(drive_delay);
      if (!busy) begin
        ring_latch = 1'b0;
        ring_in = 1'b0;
      end
    end
  end

  always @(negedge rst_n) begin
    reset_seen = 1'b1;
    latched_valid = 1'b0;
    ready_valid = 1'b0;
  end

  // FRAME SERVER
  // Callers hand a frame over and wait, so that the frame loop is built once and not at every call.
  logic [39:0] request_frame;
  bit          request;
  logic [39:0] reply;
  logic [39:0] reply_frame;
  realtime     reply_time;
  bit          reply_valid;

  always begin
    wait (request);
    frame(request_frame, reply, reply_frame, reply_time, reply_valid);
    request = 1'b0;
  end

  // ENTRY INTO A FRAME
  // Ends at the first shift slot. continued tells whether the register still holds the response of
  // the frame latched last, which is the case only when no idle shift came between the two frames.
  task automatic enter(output bit continued);
    busy = 1'b1;
    if (latch_pending) begin
      @(posedge ring_clk);
      #(drive_delay);
      continued = latched_valid;
    end else if ($realtime <= ready_time) begin
      #(ready_time - $realtime);
      continued = ready_valid;
    end else begin
      @(posedge ring_clk);
      #(drive_delay);
      continued = 1'b0;
    end
  endtask

  // One frame of 40 shifts and a latch cycle. It returns before the latch edge, with the response
  // of the previous frame when the two followed each other directly.
  task automatic frame(input logic [39:0] tx, output logic [39:0] rx, output logic [39:0] rx_frame,
                       output realtime rx_time, output bit rx_valid);
    bit continued;

    enter(continued);
    reset_seen = !rst_n;
    rx_frame = latched_frame;
    rx_time = latched_time;
    for (int i = 39; i >= 0; i--) begin
      if (i != 39) begin
        @(posedge ring_clk);
        #(drive_delay);
      end
      rx[i] = ring_out;
      ring_in = tx[i];
      ring_latch = 1'b0;
    end

    @(posedge ring_clk);
    #(drive_delay);
    ring_in = 1'b0;
    ring_latch = 1'b1;
    shifted_frame = tx;
    shifted_complete = !reset_seen && rst_n;
    latch_pending = 1'b1;
    rx_valid = continued && !reset_seen;
    busy = 1'b0;

    if (rx_valid && rx[39:32] !== rx_frame[39:32]) begin
      errors++;
      $display("ERROR at %0.1f ns: ring response header %02h, the frame latched at %0.1f ns had %02h",
               $realtime, rx[39:32], rx_time, rx_frame[39:32]);
    end
  endtask

  // A frame cut short after some shifts, for resets that land in the middle of a frame.
  task automatic partial_frame(input logic [39:0] tx, input int shifts);
    bit continued;

    enter(continued);
    for (int i = 39; i > 39 - shifts; i--) begin
      if (i != 39) begin
        @(posedge ring_clk);
        #(drive_delay);
      end
      ring_in = tx[i];
      ring_latch = 1'b0;
    end
    @(posedge ring_clk);
    #(drive_delay);
    ring_in = 1'b0;
    shifted_complete = 1'b0;
    busy = 1'b0;
  endtask

  // Waits for the latch edge of the frame just sent, and returns at that edge.
  task automatic wait_latch();
    if (latch_pending)
      @(posedge ring_clk);
  endtask

  // Places the host so that the first shift of the next frame is taken at the third rising edge
  // after rst_n rises, the first edge at which the ring takes frames.
  task automatic resume_after_reset();
    wait (rst_n);
    latch_pending = 1'b0;
    ring_latch = 1'b0;
    ring_in = 1'b0;
    repeat (2) @(posedge ring_clk);
    #(drive_delay);
    ready_time = $realtime;
    ready_valid = 1'b0;
  endtask

  // Random ring_in and ring_latch until the given time, to leave the ring in an arbitrary state.
  task automatic scramble(input realtime end_time);
    busy = 1'b1;
    while ($realtime < end_time) begin
      @(posedge ring_clk);
      #(drive_delay);
      ring_in = 1'($urandom);
      ring_latch = $urandom_range(0, 11) == 0;
    end
    @(posedge ring_clk);
    #(drive_delay);
    ring_in = 1'b0;
    ring_latch = 1'b0;
    latch_pending = 1'b0;
    latched_valid = 1'b0;
    ready_valid = 1'b0;
    busy = 1'b0;
  endtask

  // Lets the next frame latch no earlier than the given time.
  task automatic hold_until_latch(input realtime latch_time, input realtime ring_period);
    realtime start;

    wait_latch();
    start = latch_time - 41.0 * ring_period;
    if ($realtime < start)
      #(start - $realtime);
  endtask

endmodule
