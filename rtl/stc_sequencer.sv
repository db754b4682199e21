// Job control, beat tags, result credits, status and registered events.
module stc_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_enable,     // no reset in effect or starting in either domain

  input  logic        start_toggle,
  input  logic        clear_toggle,
  input  logic        command_hold,
  input  logic [8:0]  depth,           // K / 16
  input  logic [15:0] blocks,

  input  logic        op_valid,
  output logic        op_ready,
  output logic        beat_taken,
  output logic        beat_first,
  output logic        beat_last,

  input  logic        res_credit,
  input  logic        res_link_up,
  input  logic        result_sent,
  input  logic        prune_taken,

  output logic        busy,
  output logic        done,
  output logic        error,
  output logic        beat_event,
  output logic        block_event,
  output logic        result_event,
  output logic        stall_event,
  output logic        prune_event,
  output logic        clear_event,
  output logic [7:0]  credits
);

  logic        start_history;
  logic        clear_history;
  logic        start_command;
  logic        clear_command;
  logic        depth_valid;
  logic        start_job;
  logic        start_error;
  logic        start_q;
  logic [8:0]  depth_q;
  logic [15:0] blocks_q;
  logic        feeding_q;
  logic [8:0]  beats_per_block_q;
  logic [8:0]  beats_left_q;
  logic [15:0] blocks_left_q;
  logic        last_before;
  logic        last_block_before;
  logic        feeding;
  logic [8:0]  beats_per_block;
  logic [8:0]  beats_left;
  logic [15:0] blocks_left;
  logic        last_block;
  logic        next_last;
  logic        credit_granted;
  logic        granted_q;
  logic [7:0]  credits_q;
  logic [7:0]  credits_gained;
  logic        credits_enough;
  logic        ready_if_idle;
  logic        ready_if_taken;
  logic [3:0]  result_beat;
  logic        block_sent;
  logic [15:0] blocks_pending;
  logic        stall;

  // COMMAND EDGES
  // The history always follows the toggle, so a command seen during a reset
  // or a reset-forced toggle change is dropped rather than kept for later.
  always_ff @(posedge clk) begin
    start_history <= start_toggle;
    clear_history <= clear_toggle;
  end

  assign start_command = (start_toggle ^ start_history) & ~command_hold;
  assign clear_command = (clear_toggle ^ clear_history) & ~command_hold;

  // JOB START
  assign depth_valid = (depth >= 9'd16) & (depth <= 9'd256);
  assign start_job = start_command & ~busy & depth_valid & (blocks != 16'd0);
  assign start_error = start_command & ~start_job;

  // BEAT STATE
  // The beat state is retimed. Its registers hold the state of the previous
  // cycle, together with that cycle's acceptance, start and grant, and the
  // current state is rebuilt from them. op_valid then reaches only op_ready and
  // the acceptance register beside the west pins, while the state logic may
  // sit beside the AXI registers that configure it.
  assign beat_taken = op_valid & op_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_event <= 1'b0;
      start_q <= 1'b0;
      feeding_q <= 1'b0;
      beats_per_block_q <= 9'd0;
      beats_left_q <= 9'd0;
      blocks_left_q <= 16'd0;
    end else begin
      beat_event <= beat_taken;
      start_q <= start_job;
      feeding_q <= feeding;
      beats_per_block_q <= beats_per_block;
      beats_left_q <= beats_left;
      blocks_left_q <= blocks_left;
    end
  end

  always_ff @(posedge clk) begin
    depth_q <= depth;
    blocks_q <= blocks;
  end

  assign last_before = (beats_left_q == 9'd1);
  assign last_block_before = (blocks_left_q == 16'd1);

  always_comb begin
    feeding = feeding_q;
    beats_per_block = beats_per_block_q;
    beats_left = beats_left_q;
    blocks_left = blocks_left_q;
    if (start_q) begin
      feeding = 1'b1;
      beats_per_block = depth_q;
      beats_left = depth_q;
      blocks_left = blocks_q;
    end else if (beat_event) begin
      if (last_before) begin
        feeding = ~last_block_before;
        beats_left = beats_per_block_q;
        blocks_left = blocks_left_q - 16'd1;
      end else begin
        beats_left = beats_left_q - 9'd1;
      end
    end
  end

  // BEAT TAGS
  assign beat_first = (beats_left == beats_per_block);
  assign beat_last = (beats_left == 9'd1);
  assign next_last = (beats_left == 9'd2);
  assign last_block = (blocks_left == 16'd1);

  // CREDITS
  // A granted credit is registered at the pin before it reaches the count,
  // and again with the retimed state.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_granted <= 1'b0;
      granted_q <= 1'b0;
      credits_q <= 8'd0;
    end else begin
      credit_granted <= res_credit & res_link_up;
      granted_q <= credit_granted;
      credits_q <= credits;
    end
  end

  assign credits_gained = credits_q + {7'd0, granted_q};
  assign credits = (beat_event & last_before) ? credits_gained - 8'd16 : credits_gained;

  // OPERAND READY
  // Both outcomes of the current cycle are prepared from registers, and the
  // acceptance only selects one. A block has at least 16 beats, so no
  // reservation happens in the cycle before a last beat is offered.
  assign credits_enough = ({1'b0, credits} + {8'd0, credit_granted}) >= 9'd16;
  assign ready_if_idle = port_enable & feeding & (~beat_last | credits_enough);
  assign ready_if_taken = port_enable & feeding & ~(beat_last & last_block) & (~next_last | credits_enough);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_ready <= 1'b0;
    end else if (beat_taken) begin
      op_ready <= ready_if_taken;
    end else begin
      op_ready <= ready_if_idle;
    end
  end

  // RESULTS AND JOB STATUS
  assign block_sent = result_sent & (result_beat == 4'd15);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_beat <= 4'd0;
    end else if (result_sent) begin
      result_beat <= result_beat + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      blocks_pending <= 16'd0;
    end else if (start_job) begin
      busy <= 1'b1;
      done <= 1'b0;
      blocks_pending <= blocks;
    end else if (block_sent) begin
      blocks_pending <= blocks_pending - 16'd1;
      if (blocks_pending == 16'd1) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // A clear and a rejected start in one write leave ERROR set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= 1'b0;
    end else if (start_error) begin
      error <= 1'b1;
    end else if (clear_command) begin
      error <= 1'b0;
    end
  end

  // EVENTS
  // Events and the clear are registered here, beside op_valid, and counted in
  // stc_event_counters beside the AXI registers that read them. prune_in_valid
  // and op_valid arrive late from their pins, and the prune pins sit at the far
  // south end of the west edge.
  assign stall = busy & op_valid & ~op_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_event <= 1'b0;
      result_event <= 1'b0;
      stall_event <= 1'b0;
      prune_event <= 1'b0;
      clear_event <= 1'b0;
    end else begin
      block_event <= block_sent;
      result_event <= result_sent;
      stall_event <= stall;
      prune_event <= prune_taken;
      clear_event <= clear_command;
    end
  end

endmodule
