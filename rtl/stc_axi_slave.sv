// AXI4-Lite slave holding the job registers and reading the core status.
module stc_axi_slave
  import stc_pkg::*;
(
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        port_enable,     // no reset in effect or starting in either domain

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic [8:0]  depth,           // K / 16
  output logic [15:0] blocks,
  output logic        start_toggle,
  output logic        clear_toggle,
  output logic        command_hold,    // toggles may show their reset value

  input  logic        busy,
  input  logic        done,
  input  logic        error,
  input  logic [31:0] beat_count,
  input  logic [31:0] block_count,
  input  logic [31:0] result_count,
  input  logic [31:0] stall_count,
  input  logic [31:0] prune_count,
  input  logic [7:0]  credits
);

  // REGISTER MAP
  localparam logic [9:0] CONTROL = 10'd0;
  localparam logic [9:0] STATUS = 10'd1;
  localparam logic [9:0] DEPTH = 10'd2;
  localparam logic [9:0] BLOCKS = 10'd3;
  localparam logic [9:0] BEAT_COUNT = 10'd4;
  localparam logic [9:0] BLOCK_COUNT = 10'd5;
  localparam logic [9:0] RESULT_COUNT = 10'd6;
  localparam logic [9:0] STALL_COUNT = 10'd7;
  localparam logic [9:0] PRUNE_COUNT = 10'd8;
  localparam logic [9:0] CREDITS = 10'd9;
  localparam logic [9:0] ID = 10'd10;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [31:0] IDENTITY = {24'h535443, 8'(COLUMNS)};

  logic        write_ready;
  logic        write_offer;
  logic        write_taken;
  logic [9:0]  write_address;
  logic [15:0] write_data;
  logic [1:0]  write_strobe;
  logic        write_mapped;
  logic        write_control;
  logic        read_ready;
  logic        read_offer;
  logic        read_taken;
  logic [9:0]  read_address;
  logic [31:0] read_value;
  logic        read_mapped;
  logic        unused_inputs;

  // No register has bits above 15, and the protection bits are ignored.
  assign unused_inputs = ^{s_axi_awprot, s_axi_arprot, s_axi_awaddr[1:0], s_axi_araddr[1:0],
                           s_axi_wdata[31:16], s_axi_wstrb[3:2]};

  // WRITE HANDSHAKE
  // The address and data are captured in the cycle before the readies rise,
  // while the master must already hold them stable. The pins then feed
  // registers only.
  assign write_offer = s_axi_awvalid & s_axi_wvalid & ~write_ready & ~s_axi_bvalid;
  assign write_taken = s_axi_awvalid & s_axi_wvalid & write_ready;

  always_ff @(posedge aclk) begin
    write_ready <= write_offer & port_enable;
  end

  always_ff @(posedge aclk) begin
    if (write_offer) begin
      write_address <= s_axi_awaddr[11:2];
      write_data <= s_axi_wdata[15:0];
      write_strobe <= s_axi_wstrb[1:0];
    end
  end

  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;

  // WRITE RESPONSE
  assign write_mapped = (write_address == CONTROL) | (write_address == DEPTH) | (write_address == BLOCKS);

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      s_axi_bvalid <= 1'b0;
    end else if (write_taken) begin
      s_axi_bvalid <= 1'b1;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge aclk) begin
    if (write_taken) begin
      s_axi_bresp <= write_mapped ? OKAY : SLVERR;
    end
  end

  // JOB REGISTERS
  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      depth <= 9'd16;
      blocks <= 16'd1;
    end else if (write_taken) begin
      if (write_address == DEPTH) begin
        if (write_strobe[0]) begin
          depth[3:0] <= write_data[7:4];
        end
        if (write_strobe[1]) begin
          depth[8:4] <= write_data[12:8];
        end
      end
      if (write_address == BLOCKS) begin
        if (write_strobe[0]) begin
          blocks[7:0] <= write_data[7:0];
        end
        if (write_strobe[1]) begin
          blocks[15:8] <= write_data[15:8];
        end
      end
    end
  end

  // COMMANDS
  // Each command flips a toggle that the clk domain edge-detects. The hold
  // flag marks every cycle in which a reset may have forced the toggles, so
  // the clk side ignores those changes.
  assign write_control = write_taken & (write_address == CONTROL) & write_strobe[0];

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      start_toggle <= 1'b0;
      clear_toggle <= 1'b0;
    end else begin
      start_toggle <= start_toggle ^ (write_control & write_data[0]);
      clear_toggle <= clear_toggle ^ (write_control & write_data[1]);
    end
  end

  always_ff @(posedge aclk) begin
    command_hold <= ~rst_n;
  end

  // READ HANDSHAKE
  assign read_offer = s_axi_arvalid & ~read_ready & ~s_axi_rvalid;
  assign read_taken = s_axi_arvalid & read_ready;

  always_ff @(posedge aclk) begin
    read_ready <= read_offer & port_enable;
  end

  always_ff @(posedge aclk) begin
    if (read_offer) begin
      read_address <= s_axi_araddr[11:2];
    end
  end

  assign s_axi_arready = read_ready;

  // READ DATA
  always_comb begin
    read_mapped = 1'b1;
    case (read_address)
      CONTROL:      read_value = 32'd0;
      STATUS:       read_value = {29'd0, error, done, busy};
      DEPTH:        read_value = {19'd0, depth, 4'd0};
      BLOCKS:       read_value = {16'd0, blocks};
      BEAT_COUNT:   read_value = beat_count;
      BLOCK_COUNT:  read_value = block_count;
      RESULT_COUNT: read_value = result_count;
      STALL_COUNT:  read_value = stall_count;
      PRUNE_COUNT:  read_value = prune_count;
      CREDITS:      read_value = {24'd0, credits};
      ID:           read_value = IDENTITY;
      default: begin
        read_value = 32'd0;
        read_mapped = 1'b0;
      end
    endcase
  end

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      s_axi_rvalid <= 1'b0;
    end else if (read_taken) begin
      s_axi_rvalid <= 1'b1;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge aclk) begin
    if (read_taken) begin
      s_axi_rdata <= read_value;
      s_axi_rresp <= read_mapped ? OKAY : SLVERR;
    end
  end

endmodule
