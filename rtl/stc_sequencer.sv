// Job control, beat tags, result credits, status and event counters.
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
  output logic [31:0] beat_count,
  output logic [31:0] block_count,
  output logic [31:0] result_count,
  output logic [31:0] stall_count,
  output logic [31:0] prune_count,
  output logic [7:0]  credits
);

  logic        start_history;
  logic        clear_history;
  logic        start_command;
  logic        clear_command;
  logic        depth_valid;
  logic        start_job;
  logic        start_error;
  logic        feeding;
  logic [8:0]  beats_per_block;
  logic [8:0]  beats_left;
  logic [15:0] blocks_left;
  logic        last_block;
  logic        next_last;
  logic        credit_granted;
  logic [7:0]  credits_gained;
  logic        credits_enough;
  logic        ready_if_idle;
  logic        ready_if_taken;
  logic [3:0]  result_beat;
  logic        block_sent;
  logic [15:0] blocks_pending;
  logic        stall;
  logic        beat_event;
  logic        block_event;
  logic        result_event;
  logic        stall_event;
  logic        prune_event;
  logic        clear_event;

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

  // BEAT TAGS
  assign beat_taken = op_valid & op_ready;
  assign beat_first = (beats_left == beats_per_block);
  assign beat_last = (beats_left == 9'd1);
  assign next_last = (beats_left == 9'd2);
  assign last_block = (blocks_left == 16'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feeding <= 1'b0;
      beats_per_block <= 9'd0;
      beats_left <= 9'd0;
      blocks_left <= 16'd0;
    end else if (start_job) begin
      feeding <= 1'b1;
      beats_per_block <= depth;
      beats_left <= depth;
      blocks_left <= blocks;
    end else if (beat_taken) begin
      if (beat_last) begin
        feeding <= ~last_block;
        beats_left <= beats_per_block;
        blocks_left <= blocks_left - 16'd1;
      end else begin
        beats_left <= beats_left - 9'd1;
      end
    end
  end

  // CREDITS
  // A granted credit is registered at the pin before it reaches the counter.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_granted <= 1'b0;
    end else begin
      credit_granted <= res_credit & res_link_up;
    end
  end

  assign credits_gained = credits + {7'd0, credit_granted};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 8'd0;
    end else if (beat_taken & beat_last) begin
      credits <= credits_gained - 8'd16;
    end else begin
      credits <= credits_gained;
    end
  end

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

  // EVENT COUNTERS
  // Events and the clear are registered before they reach the 32-bit
  // incrementers, because prune_in_valid and op_valid arrive late from their
  // pins and the prune pins sit at the far south end of the west edge.
  assign stall = busy & op_valid & ~op_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_event <= 1'b0;
      block_event <= 1'b0;
      result_event <= 1'b0;
      stall_event <= 1'b0;
      prune_event <= 1'b0;
      clear_event <= 1'b0;
    end else begin
      beat_event <= beat_taken;
      block_event <= block_sent;
      result_event <= result_sent;
      stall_event <= stall;
      prune_event <= prune_taken;
      clear_event <= clear_command;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_event) begin
      beat_count <= 32'd0;
    end else if (beat_event) begin
      beat_count <= beat_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_event) begin
      block_count <= 32'd0;
    end else if (block_event) begin
      block_count <= block_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_event) begin
      result_count <= 32'd0;
    end else if (result_event) begin
      result_count <= result_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_event) begin
      stall_count <= 32'd0;
    end else if (stall_event) begin
      stall_count <= stall_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_event) begin
      prune_count <= 32'd0;
    end else if (prune_event) begin
      prune_count <= prune_count + 32'd1;
    end
  end

endmodule
