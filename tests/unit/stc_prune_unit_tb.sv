// Unit testbench for stc_prune against a brute-force search over all 90 transposable 2:4 masks.
module stc_prune_unit_tb;

  localparam int LATENCY = 7;
  localparam int RANDOM_BLOCKS = 60000;

  logic         clk;
  logic         rst_n;
  logic         in_valid;
  logic [127:0] in_data;
  logic         out_valid;
  logic [111:0] out_data;

  stc_prune dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_data  (out_data)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  // REFERENCE
  logic [15:0] legal_mask [90];
  int          legal_count;

  function automatic int magnitude(input logic [6:0] code);
    int exponent;
    int mantissa;
    exponent = int'(code[6:3]);
    mantissa = int'(code[2:0]);
    if (exponent == 0) begin
      return mantissa;
    end
    return (8 + mantissa) << (exponent - 1);
  endfunction

  function automatic logic is_legal(input logic [15:0] mask);
    int row_count;
    int column_count;
    for (int row = 0; row < 4; row++) begin
      row_count = 0;
      for (int column = 0; column < 4; column++) begin
        row_count += int'(mask[4 * row + column]);
      end
      if (row_count != 2) begin
        return 1'b0;
      end
    end
    for (int column = 0; column < 4; column++) begin
      column_count = 0;
      for (int row = 0; row < 4; row++) begin
        column_count += int'(mask[4 * row + column]);
      end
      if (column_count != 2) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Masks are visited in increasing order and only a strictly larger sum
  // replaces the best, so ties go to the lowest mask.
  task automatic search(input logic [127:0] block, output logic [15:0] best, output int ties);
    int sum;
    int best_sum;
    best_sum = -1;
    best = '0;
    ties = 0;
    for (int index = 0; index < 90; index++) begin
      sum = 0;
      for (int position = 0; position < 16; position++) begin
        if (legal_mask[index][position]) begin
          sum += magnitude(block[8 * position +: 7]);
        end
      end
      if (sum > best_sum) begin
        best_sum = sum;
        best = legal_mask[index];
        ties = 1;
      end else if (sum == best_sum) begin
        ties++;
      end
    end
  endtask

  function automatic logic [111:0] expected_result(input logic [15:0] mask, input logic [127:0] block);
    logic [111:0] result;
    int           kept;
    int           first;
    result = '0;
    result[15:0] = mask;
    kept = 0;
    for (int row = 0; row < 4; row++) begin
      first = 1;
      for (int column = 0; column < 4; column++) begin
        if (mask[4 * row + column]) begin
          result[16 + 8 * kept +: 8] = block[8 * (4 * row + column) +: 8];
          kept++;
          if (first == 1) begin
            result[80 + 4 * row +: 2] = 2'(column);
          end else begin
            result[82 + 4 * row +: 2] = 2'(column);
          end
          first = 0;
        end
      end
    end
    for (int column = 0; column < 4; column++) begin
      first = 1;
      for (int row = 0; row < 4; row++) begin
        if (mask[4 * row + column]) begin
          if (first == 1) begin
            result[96 + 4 * column +: 2] = 2'(row);
          end else begin
            result[98 + 4 * column +: 2] = 2'(row);
          end
          first = 0;
        end
      end
    end
    return result;
  endfunction

  // MODEL PIPELINE
  logic [LATENCY-1:0] model_valid;
  logic [111:0]       model_data [LATENCY];
  logic [127:0]       model_block [LATENCY];
  int                 tie_blocks;
  logic               won [65536];
  int                 won_count;

  // The model shifts on the rising edge and inputs change on the falling edge,
  // so blocking updates cannot race the DUT.
  initial begin
    int          ties;
    logic [15:0] mask;
    forever begin
      @(posedge clk);
      for (int stage = LATENCY - 1; stage > 0; stage--) begin
        model_data[stage] = model_data[stage - 1];
        model_block[stage] = model_block[stage - 1];
      end
      if (!rst_n) begin
        model_valid = '0;
      end else begin
        model_valid = {model_valid[LATENCY-2:0], in_valid};
      end
      model_data[0] = 'x;
      model_block[0] = in_data;
      if (in_valid) begin
        search(in_data, mask, ties);
        if (ties > 1) begin
          tie_blocks++;
        end
        if (!won[mask]) begin
          won_count++;
        end
        won[mask] = 1'b1;
        model_data[0] = expected_result(mask, in_data);
      end
    end
  end

  // CHECKER
  logic checking;
  int   checked;
  int   errors;

  initial begin
    forever begin
      @(negedge clk);
      if (checking) begin
        if (out_valid !== model_valid[LATENCY-1]) begin
          errors++;
          if (errors <= 10) begin
            $display("ERROR out_valid %b, expected %b", out_valid, model_valid[LATENCY-1]);
          end
        end else if (model_valid[LATENCY-1]) begin
          checked++;
          if (out_data !== model_data[LATENCY-1]) begin
            errors++;
            if (errors <= 10) begin
              $display("ERROR block %h", model_block[LATENCY-1]);
              $display("      got      %h", out_data);
              $display("      expected %h", model_data[LATENCY-1]);
            end
          end
        end
      end
    end
  end

  // STIMULUS
  logic [31:0] seed;

  function automatic logic [31:0] next_random();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  function automatic logic [7:0] pick(input logic [7:0] choices [], input int count);
    return choices[next_random() % count];
  endfunction

  task automatic send(input logic [127:0] block);
    in_valid = 1'b1;
    in_data = block;
    @(negedge clk);
    in_valid = 1'b0;
    in_data = {4{next_random()}};
  endtask

  task automatic idle(input int cycles);
    in_valid = 1'b0;
    repeat (cycles) begin
      in_data = {4{next_random()}};
      @(negedge clk);
    end
  endtask

  function automatic logic [127:0] random_bits();
    logic [127:0] bits;
    for (int word = 0; word < 4; word++) begin
      bits[32 * word +: 32] = next_random();
    end
    return bits;
  endfunction

  function automatic logic [127:0] fill(input logic [7:0] value);
    return {16{value}};
  endfunction

  localparam logic [23:0] ROW_LAYOUTS = {4'b1100, 4'b1010, 4'b0110, 4'b1001, 4'b0101, 4'b0011};

  function automatic logic [127:0] random_block(input int kind);
    logic [127:0] block;
    logic [7:0]   alphabet [];
    logic [6:0]   code;
    int           count;
    int           target;
    case (kind)
      // few distinct values
      1: begin
        count = 1 + int'(next_random() % 3);
        alphabet = new[count];
        for (int index = 0; index < count; index++) begin
          alphabet[index] = 8'(next_random());
        end
        for (int position = 0; position < 16; position++) begin
          block[8 * position +: 8] = pick(alphabet, count);
        end
      end
      // equal magnitudes of either sign
      2: begin
        code = 7'(next_random());
        for (int position = 0; position < 16; position++) begin
          block[8 * position +: 8] = {next_random() % 2 == 0, code};
        end
      end
      // small subnormals, so that sums collide
      3: begin
        alphabet = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h81, 8'h82, 8'h80, 8'h04};
        for (int position = 0; position < 16; position++) begin
          block[8 * position +: 8] = pick(alphabet, 8);
        end
      end
      // NaN, largest and smallest codes
      4: begin
        alphabet = '{8'h7f, 8'hff, 8'h7e, 8'hfe, 8'h00, 8'h80, 8'h01, 8'h81, 8'h08, 8'h77};
        for (int position = 0; position < 16; position++) begin
          block[8 * position +: 8] = pick(alphabet, 10);
        end
      end
      // repeated pairs within each row
      5: begin
        for (int row = 0; row < 4; row++) begin
          logic [7:0] first;
          logic [7:0] second;
          logic [3:0] layout;
          first = 8'(next_random());
          second = 8'(next_random());
          target = int'(next_random() % 6);
          layout = ROW_LAYOUTS[4 * target +: 4];
          for (int column = 0; column < 4; column++) begin
            block[8 * (4 * row + column) +: 8] = layout[column] ? first : second;
          end
        end
      end
      // random block with NaNs dropped in
      6: begin
        block = random_bits();
        count = 1 + int'(next_random() % 5);
        for (int index = 0; index < count; index++) begin
          target = int'(next_random() % 16);
          block[8 * target +: 8] = (next_random() % 2 == 0) ? 8'h7f : 8'hff;
        end
      end
      default: begin
        block = random_bits();
      end
    endcase
    return block;
  endfunction

  initial begin
    logic [127:0] block;
    int           count;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 32'd1;
    end
    if (seed == 0) begin
      seed = 32'd1;
    end

    legal_count = 0;
    for (int mask = 0; mask < 65536; mask++) begin
      if (is_legal(16'(mask))) begin
        legal_mask[legal_count] = 16'(mask);
        legal_count++;
      end
    end
    if (legal_count != 90) begin
      $fatal(1, "FAIL found %0d legal masks", legal_count);
    end

    checking = 1'b0;
    checked = 0;
    errors = 0;
    tie_blocks = 0;
    won_count = 0;
    for (int mask = 0; mask < 65536; mask++) begin
      won[mask] = 1'b0;
    end
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    @(posedge clk);
    checking = 1'b1;
    idle(3);
    rst_n = 1'b1;
    idle(2);

    // DIRECTED
    send(fill(8'h00));
    send(fill(8'h80));
    send(fill(8'h38));
    send(fill(8'h7f));
    send(fill(8'hff));
    send(fill(8'h7e));
    send(fill(8'h01));
    send({8{8'h7f, 8'hff}});
    send({8{8'h7e, 8'hfe}});
    send({8{8'h38, 8'hb8}});
    send({4{8'h01, 8'h81, 8'h81, 8'h01}});
    send({8{8'h7f, 8'h7e}});
    for (int position = 0; position < 16; position++) begin
      block = '0;
      block[8 * position +: 8] = 8'hff;
      send(block);
      block = fill(8'h7e);
      block[8 * position +: 8] = 8'h7f;
      send(block);
      block = fill(8'h01);
      block[8 * position +: 8] = 8'h00;
      send(block);
    end
    for (int index = 0; index < 90; index++) begin
      block = '0;
      for (int position = 0; position < 16; position++) begin
        if (legal_mask[index][position]) begin
          block[8 * position +: 8] = (position % 2 == 0) ? 8'h38 : 8'hb8;
        end
      end
      send(block);
      for (int position = 0; position < 16; position++) begin
        if (legal_mask[index][position]) begin
          block[8 * position +: 8] = 8'h7f;
        end else begin
          block[8 * position +: 8] = 8'hfe;
        end
      end
      send(block);
    end
    idle(LATENCY + 2);

    // RANDOM, BACK TO BACK AND WITH GAPS
    for (int index = 0; index < RANDOM_BLOCKS; index++) begin
      send(random_block(int'(next_random() % 7)));
      if (index >= RANDOM_BLOCKS / 2 && next_random() % 4 == 0) begin
        idle(1 + int'(next_random() % 3));
      end
    end

    // RESET IN MID-STREAM
    for (int round = 0; round < 20; round++) begin
      count = 3 + int'(next_random() % 8);
      repeat (count) begin
        send(random_block(int'(next_random() % 7)));
      end
      rst_n = 1'b0;
      count = 1 + int'(next_random() % 3);
      repeat (count) begin
        send(random_block(0));
      end
      rst_n = 1'b1;
      count = int'(next_random() % 10);
      repeat (count) begin
        send(random_block(int'(next_random() % 7)));
      end
    end
    idle(LATENCY + 2);

    if (errors != 0) begin
      $fatal(1, "FAIL %0d errors in %0d checked blocks", errors, checked);
    end
    if (checked < RANDOM_BLOCKS || won_count != 90) begin
      $fatal(1, "FAIL checked %0d blocks, %0d of 90 masks won", checked, won_count);
    end
    $display("checked %0d blocks, %0d with tied best sums, %0d of 90 masks won", checked, tie_blocks, won_count);
    $display("PASS");
    $finish;
  end

endmodule
