// Channel configuration receiver

module sova_config_receiver (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic             lock,
  input  logic [95:0]      level_data,
  input  logic             level_request,
  output logic             level_acknowledge,
  input  logic             soft_reset,
  output logic             soft_reset_synchronized,
  output logic             stop_toggle,
  output logic [15:0][5:0] level
);

  // EPR4 levels 12 * (a + b1 - b2 - b3) for branch {a, b1, b2, b3}
  function automatic logic [95:0] epr4_levels();
    logic [95:0] levels;
    for (int branch = 0; branch < 16; branch++) begin
      levels[6 * branch +: 6] = 6'(12 * (branch / 8 + branch / 4 % 2 - branch / 2 % 2 - branch % 2));
    end
    return levels;
  endfunction

  localparam logic [95:0] DEFAULT_LEVELS = epr4_levels();

  logic       request_synchronized;
  logic       update_pending;
  logic       apply;
  logic [2:0] lock_age;
  logic       soft_reset_open;

  sova_sync u_level_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (level_request),
    .q    (request_synchronized)
  );

  // count the edges that have sampled lock high since it rose, up to 7
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_age <= '0;
    end else if (!lock) begin
      lock_age <= '0;
    end else if (lock_age != 3'd7) begin
      lock_age <= lock_age + 3'd1;
    end
  end

  // Toggle at each edge that samples lock low after an edge that sampled it
  // high, so that the core sees every stop, even one of a single edge.
  // Two toggles are at least two channel cycles apart, longer than a core
  // cycle, so the core's synchronizer takes each of them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_toggle <= 1'b0;
    end else if (!lock && lock_age != 3'd0) begin
      stop_toggle <= !stop_toggle;
    end
  end

  // Take the soft reset only while lock is high and has been for 7 edges.
  // An edge with lock low clears the synchronizer, so a soft reset that it
  // held when lock fell cannot outlive the stop. The core drops its own
  // copy within 3 core cycles of the toggle above, and the synchronizer
  // opens no sooner than 8 channel edges after it, so the soft reset that
  // the stop met is never taken after lock rises.
  assign soft_reset_open = lock && lock_age == 3'd7;

  sova_gated_sync u_soft_reset_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .open (soft_reset_open),
    .d    (soft_reset),
    .q    (soft_reset_synchronized)
  );

  // The core holds level_data while its request differs from the
  // acknowledge, so the copy below takes a settled word.
  assign update_pending = request_synchronized ^ level_acknowledge;
  assign apply = start & update_pending;

  // switch levels as the start's own sample enters the branch-metric unit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= DEFAULT_LEVELS;
      level_acknowledge <= 1'b0;
    end else if (apply) begin
      level <= level_data;
      level_acknowledge <= request_synchronized;
    end
  end

endmodule
