// Event counters read by the AXI registers.
module stc_event_counters (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        beat_event,
  input  logic        block_event,
  input  logic        result_event,
  input  logic        stall_event,
  input  logic        prune_event,
  input  logic        clear_event,

  output logic [31:0] beat_count,
  output logic [31:0] block_count,
  output logic [31:0] result_count,
  output logic [31:0] stall_count,
  output logic [31:0] prune_count
);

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
