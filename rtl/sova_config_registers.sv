// Configuration registers

module sova_config_registers (
  input  logic             clk,
  input  logic             rst_n,

  // configuration beats
  input  logic             level_write,
  input  logic             threshold_write,
  input  logic             weight_write,
  input  logic             limit_write,
  input  logic             soft_reset_write,
  input  logic [31:0]      config_data,

  // grading
  output logic [3:0]       threshold0,
  output logic [3:0]       threshold1,
  output logic [3:0]       count_weight0,
  output logic [3:0]       count_weight1,
  output logic [7:0]       correction_weight0,
  output logic [7:0]       correction_weight1,
  output logic [7:0]       correction_weight2,
  output logic [15:0]      grade_limit,

  // channels
  output logic [1:0][95:0] level_data,
  output logic [1:0]       level_request,
  input  logic [1:0]       level_acknowledge,
  input  logic [1:0]       channel_status,
  input  logic [1:0]       channel_lock,
  output logic [1:0]       soft_reset,
  input  logic [1:0]       soft_reset_acknowledge,
  input  logic [1:0]       stop_toggle
);

  localparam logic [95:0] DEFAULT_LEVELS = epr4_levels();

  logic [1:0]       acknowledge_synchronized;
  logic [1:0]       soft_reset_synchronized;
  logic [1:0]       soft_reset_waiting;
  logic [1:0]       status_previous;
  logic [1:0]       status_fall;
  logic [1:0]       stop_toggle_synchronized;
  logic [1:0]       stop_toggle_previous;
  logic [1:0]       stop_seen;
  logic [1:0][1:0]  lock_low;
  logic [1:0]       stop;
  logic [1:0][95:0] staging;
  logic [1:0][95:0] staging_next;
  logic [1:0]       channel_write;
  logic [1:0]       commit_pending;
  logic [1:0]       send;

  // build the EPR4 levels 6 * (x(a) + x(b1) - x(b2) - x(b3)) of every branch
  function automatic logic [95:0] epr4_levels();
    logic [95:0] levels;
    int          sum;
    for (int branch = 0; branch < 16; branch++) begin
      sum = (branch[3] ? 1 : -1) + (branch[2] ? 1 : -1) - (branch[1] ? 1 : -1) - (branch[0] ? 1 : -1);
      levels[6 * branch +: 6] = 6'(6 * sum);
    end
    return levels;
  endfunction

  // grading registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_weight1 <= 4'd0;
      count_weight0 <= 4'd1;
      threshold1 <= 4'd8;
      threshold0 <= 4'd4;
      correction_weight2 <= 8'd16;
      correction_weight1 <= 8'd4;
      correction_weight0 <= 8'd1;
      grade_limit <= 16'd400;
    end else begin
      if (threshold_write) begin
        count_weight1 <= config_data[15:12];
        count_weight0 <= config_data[11:8];
        threshold1 <= config_data[7:4];
        threshold0 <= config_data[3:0];
      end
      if (weight_write) begin
        correction_weight2 <= config_data[23:16];
        correction_weight1 <= config_data[15:8];
        correction_weight0 <= config_data[7:0];
      end
      if (limit_write) begin
        grade_limit <= config_data[15:0];
      end
    end
  end

  // synchronize the channels' acknowledge toggles
  sova_sync #(
    .WIDTH(2)
  ) u_acknowledge_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (level_acknowledge),
    .q    (acknowledge_synchronized)
  );

  // write a group of four levels into the staging copy
  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    assign channel_write[channel] = level_write && config_data[27] == 1'(channel);

    for (genvar group = 0; group < 4; group++) begin : g_group
      assign staging_next[channel][24 * group +: 24] = channel_write[channel] && config_data[25:24] == 2'(group)
                                                     ? config_data[23:0]
                                                     : staging[channel][24 * group +: 24];
    end

    // send once the previous transfer is acknowledged
    assign send[channel] = commit_pending[channel] && level_request[channel] == acknowledge_synchronized[channel];
  end

  // The hold copy only changes while the channel has acknowledged, so it is stable whenever the
  // channel may sample it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staging <= {2{DEFAULT_LEVELS}};
      level_data <= {2{DEFAULT_LEVELS}};
      level_request <= '0;
      commit_pending <= '0;
    end else begin
      staging <= staging_next;
      for (int channel = 0; channel < 2; channel++) begin
        if (send[channel]) begin
          level_data[channel] <= staging[channel];
          level_request[channel] <= !level_request[channel];
        end
        if (channel_write[channel] && config_data[26]) begin
          commit_pending[channel] <= 1'b1;
        end else if (send[channel]) begin
          commit_pending[channel] <= 1'b0;
        end
      end
    end
  end

  sova_sync #(
    .WIDTH(2)
  ) u_soft_reset_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (soft_reset_acknowledge),
    .q    (soft_reset_synchronized)
  );

  sova_sync #(
    .WIDTH(2)
  ) u_stop_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (stop_toggle),
    .q    (stop_toggle_synchronized)
  );

  // Hold each soft reset until its channel has taken it, which the channel
  // shows by returning its synchronized copy. A beat that comes while the
  // last one is still returned waits until that copy falls, so that every
  // soft reset reaches the channel whatever the ratio of the clocks.
  //
  // A stop ends a soft reset that the channel has not returned, and a
  // waiting beat, because the stop resets the datapath itself and a channel
  // whose clock has stopped cannot return the soft reset. The core takes as
  // a stop each toggle of the channel's stop flag, which shows every edge
  // that samples lock low after one that sampled it high, within 3 cycles.
  // Where the clock stops before such an edge, it takes as a stop a fall of
  // the channel's synchronized status, or its synchronized lock low for
  // four cycles while a soft reset is held or waits. A beat taken just
  // after lock rises sees the synchronized lock rise within three cycles,
  // so it is kept unless the toggle of the stop that lock rose from comes
  // after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_low <= '0;
      stop_toggle_previous <= '0;
    end else begin
      stop_toggle_previous <= stop_toggle_synchronized;
      for (int channel = 0; channel < 2; channel++) begin
        if (channel_lock[channel] || !(soft_reset[channel] || soft_reset_waiting[channel])) begin
          lock_low[channel] <= 2'd0;
        end else if (lock_low[channel] != 2'd3) begin
          lock_low[channel] <= lock_low[channel] + 2'd1;
        end
      end
    end
  end

  assign status_fall = status_previous & ~channel_status;
  assign stop_seen = stop_toggle_synchronized ^ stop_toggle_previous;

  for (genvar channel = 0; channel < 2; channel++) begin : g_stop
    assign stop[channel] = stop_seen[channel]
                        || (lock_low[channel] == 2'd3 && !channel_lock[channel])
                        || (status_fall[channel] && !soft_reset_synchronized[channel]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_previous <= '0;
      soft_reset <= '0;
      soft_reset_waiting <= '0;
    end else begin
      status_previous <= channel_status;
      for (int channel = 0; channel < 2; channel++) begin
        if (stop[channel]) begin
          soft_reset[channel] <= 1'b0;
          soft_reset_waiting[channel] <= 1'b0;
        end else if (soft_reset_write && config_data[channel] && soft_reset_synchronized[channel]) begin
          soft_reset_waiting[channel] <= 1'b1;
        end else if (soft_reset_write && config_data[channel]) begin
          soft_reset[channel] <= 1'b1;
        end else if (soft_reset[channel] && soft_reset_synchronized[channel]) begin
          soft_reset[channel] <= 1'b0;
        end else if (soft_reset_waiting[channel] && !soft_reset_synchronized[channel]) begin
          soft_reset[channel] <= 1'b1;
          soft_reset_waiting[channel] <= 1'b0;
        end
      end
    end
  end

endmodule
