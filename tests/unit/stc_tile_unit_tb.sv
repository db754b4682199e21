// Self-checking testbench for stc_tile, run as one row of tiles.
`timescale 1ns/1ps

module stc_tile_unit_tb;
  import stc_pkg::*;

  localparam int MAX_CYCLES = 40000;
  localparam int MAX_WORDS = 8192;
  localparam int RESET_CYCLES = 6;

  // ROW OF TILES
  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic [159:0]          w_data [COLUMNS+1];
  logic                  w_valid [COLUMNS+1];
  logic                  w_first [COLUMNS+1];
  logic                  w_last [COLUMNS+1];
  logic [255:0]          a_in [COLUMNS];
  logic [255:0]          a_out [COLUMNS];
  logic [50:0]           d_data [COLUMNS+1];
  logic                  d_valid [COLUMNS+1];
  logic [TILE_SCAN_CHAINS-1:0] scan_out [COLUMNS];

  always #0.5 clk = ~clk;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_tile
    stc_tile dut (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (1'b0),
      .test_mode   (1'b0),
      .scan_in     ('0),
      .scan_out    (scan_out[column]),
      .w_in_data   (w_data[column]),
      .w_in_valid  (w_valid[column]),
      .w_in_first  (w_first[column]),
      .w_in_last   (w_last[column]),
      .w_out_data  (w_data[column+1]),
      .w_out_valid (w_valid[column+1]),
      .w_out_first (w_first[column+1]),
      .w_out_last  (w_last[column+1]),
      .a_in_data   (a_in[column]),
      .a_out_data  (a_out[column]),
      .d_in_data   (d_data[column]),
      .d_in_valid  (d_valid[column]),
      .d_out_data  (d_data[column+1]),
      .d_out_valid (d_valid[column+1])
    );
  end

  // STIMULUS AND EXPECTED WORDS
  logic [159:0] beat_w [MAX_CYCLES];
  logic         beat_valid [MAX_CYCLES];
  logic         beat_first [MAX_CYCLES];
  logic         beat_last [MAX_CYCLES];
  logic [255:0] beat_a [COLUMNS*MAX_CYCLES];
  int           beat_count = 0;
  int           contiguous_from = -1;
  int           contiguous_to = -1;

  longint       expected_sum [MAX_WORDS];
  bit           expected_nan [MAX_WORDS];
  int           word_count = 0;
  int           word_cycle [MAX_WORDS];

  longint       block_sum [COLUMNS][2][2];
  bit           block_nan [COLUMNS][2][2];

  int           errors = 0;
  int           checked_words = 0;
  int           nan_words = 0;
  int           hop_checks = 0;

  // E4M3 value in units of 2^-9
  function automatic longint fp8_value(input logic [7:0] code);
    longint magnitude;
    if (code[6:3] == 4'd0) begin
      magnitude = longint'(code[2:0]);
    end else begin
      magnitude = longint'({1'b1, code[2:0]}) << (code[6:3] - 1);
    end
    return code[7] ? -magnitude : magnitude;
  endfunction

  function automatic bit fp8_nan(input logic [7:0] code);
    return code[6:0] == 7'h7f;
  endfunction

  function automatic logic [7:0] random_fp8(input int mode);
    logic [7:0] code;
    int         pick;
    case (mode)
      1: code = 8'h7e;
      2: code = 8'hfe;
      3: code = {$urandom_range(1, 0) == 1, 7'h01};
      default: begin
        pick = $urandom_range(99, 0);
        if (pick < 10) begin
          code = {$urandom_range(1, 0) == 1, 7'h00};
        end else if (pick < 25) begin
          code = {$urandom_range(1, 0) == 1, 4'h0, 3'($urandom_range(7, 1))};
        end else if (pick < 30) begin
          code = {$urandom_range(1, 0) == 1, 7'h7e};
        end else begin
          code = 8'($urandom);
          if (fp8_nan(code)) begin
            code[0] = 1'b0;
          end
        end
      end
    endcase
    return code;
  endfunction

  function automatic logic [7:0] random_nan();
    return {$urandom_range(1, 0) == 1, 7'h7f};
  endfunction

  task automatic clear_block();
    for (int column = 0; column < COLUMNS; column++) begin
      for (int row = 0; row < 2; row++) begin
        for (int j = 0; j < 2; j++) begin
          block_sum[column][row][j] = 0;
          block_nan[column][row][j] = 1'b0;
        end
      end
    end
  endtask

  // One beat, valid or bubble, appended to the stimulus
  task automatic add_beat(input bit valid, input bit first, input bit last, input int mode, input bit allow_nan);
    logic [159:0] weights;
    logic [255:0] activations [COLUMNS];
    logic [7:0]   code;
    int           index;

    for (int entry = 0; entry < 16; entry++) begin
      weights[10*entry +: 8] = random_fp8(mode);
      weights[10*entry + 8 +: 2] = 2'($urandom);
    end
    for (int column = 0; column < COLUMNS; column++) begin
      for (int position = 0; position < 32; position++) begin
        activations[column][8*position +: 8] = random_fp8(mode);
      end
    end

    if (allow_nan) begin
      if ($urandom_range(1, 0) == 1) begin
        weights[10*$urandom_range(15, 0) +: 8] = random_nan();
      end else begin
        activations[$urandom_range(COLUMNS-1, 0)][8*$urandom_range(31, 0) +: 8] = random_nan();
      end
    end

    if (!valid) begin
      first = 1'($urandom);
      last = 1'($urandom);
    end

    beat_w[beat_count] = weights;
    beat_valid[beat_count] = valid;
    beat_first[beat_count] = first;
    beat_last[beat_count] = last;
    for (int column = 0; column < COLUMNS; column++) begin
      beat_a[COLUMNS*beat_count + column] = activations[column];
    end
    beat_count++;

    if (valid) begin
      for (int column = 0; column < COLUMNS; column++) begin
        for (int row = 0; row < 2; row++) begin
          for (int j = 0; j < 2; j++) begin
            for (int slot = 0; slot < 8; slot++) begin
              code = weights[10*(8*row + slot) +: 8];
              index = int'(weights[10*(8*row + slot) + 8 +: 2]);
              block_sum[column][row][j] += fp8_value(code)
                * fp8_value(activations[column][8*(16*j + 4*(slot/2) + index) +: 8]);
              block_nan[column][row][j] |= fp8_nan(code);
            end
            for (int position = 0; position < 16; position++) begin
              block_nan[column][row][j] |= fp8_nan(activations[column][8*(16*j + position) +: 8]);
            end
          end
        end
      end
    end
  endtask

  // Block of valid beats; bubble_mode 1 puts bubbles after the first beat, in
  // the middle and before the last beat, 2 scatters them at random
  task automatic add_block(input int beats, input int bubble_mode, input int mode, input int nan_percent);
    int nan_beat;
    int bubbles;

    nan_beat = ($urandom_range(99, 0) < nan_percent) ? $urandom_range(beats-1, 0) : -1;
    clear_block();
    for (int beat = 0; beat < beats; beat++) begin
      bubbles = 0;
      if (bubble_mode == 1 && (beat == 1 || beat == beats/2 || beat == beats-1)) begin
        bubbles = $urandom_range(3, 1);
      end else if (bubble_mode == 2 && $urandom_range(9, 0) == 0) begin
        bubbles = $urandom_range(2, 1);
      end
      for (int bubble = 0; bubble < bubbles; bubble++) begin
        add_beat(1'b0, 1'b0, 1'b0, 0, $urandom_range(3, 0) == 0);
      end
      add_beat(1'b1, beat == 0, beat == beats-1, mode, beat == nan_beat);
    end

    for (int column = 0; column < COLUMNS; column++) begin
      for (int row = 0; row < 2; row++) begin
        for (int j = 0; j < 2; j++) begin
          expected_sum[word_count] = block_sum[column][row][j];
          expected_nan[word_count] = block_nan[column][row][j];
          word_count++;
        end
      end
    end
  endtask

  task automatic add_gap(input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      add_beat(1'b0, 1'b0, 1'b0, 0, $urandom_range(3, 0) == 0);
    end
  endtask

  // DRIVE
  int cycle = -RESET_CYCLES;
  logic [159:0] previous_w_data [COLUMNS];
  logic         previous_w_valid [COLUMNS];
  logic         previous_w_first [COLUMNS];
  logic         previous_w_last [COLUMNS];
  logic [255:0] previous_a [COLUMNS];
  int           received = 0;
  int           last_beat_cycle = -1;
  int           first_own_cycle = -1;
  int           first_east_cycle = -1;

  always @(negedge clk) begin
    cycle <= cycle + 1;
  end

  assign d_data[0] = 'x;
  assign d_valid[0] = 1'b0;

  initial begin
    w_data[0] = 'x;
    w_valid[0] = 1'b0;
    w_first[0] = 1'bx;
    w_last[0] = 1'bx;
    for (int column = 0; column < COLUMNS; column++) begin
      a_in[column] = 'x;
    end
  end

  always @(negedge clk) begin
    if (cycle + 1 >= -3) begin
      int beat;
      beat = cycle + 1;
      if (beat >= 0 && beat < beat_count) begin
        w_data[0] <= beat_w[beat];
        w_valid[0] <= beat_valid[beat];
        w_first[0] <= beat_first[beat];
        w_last[0] <= beat_last[beat];
      end else begin
        w_data[0] <= '0;
        w_valid[0] <= 1'b0;
        w_first[0] <= 1'b0;
        w_last[0] <= 1'b0;
      end
      for (int column = 0; column < COLUMNS; column++) begin
        if (beat >= column && beat - column < beat_count) begin
          a_in[column] <= beat_a[COLUMNS*(beat - column) + column];
        end else begin
          a_in[column] <= '0;
        end
      end
    end
    if (cycle + 1 == -3) begin
      rst_n <= 1'b1;
    end
  end

  // CHECK HOP AND CONTROL OUTPUTS
  always @(posedge clk) begin
    for (int column = 0; column < COLUMNS; column++) begin
      previous_w_data[column] <= w_data[column];
      previous_w_valid[column] <= w_valid[column];
      previous_w_first[column] <= w_first[column];
      previous_w_last[column] <= w_last[column];
      previous_a[column] <= a_in[column];
    end
  end

  always @(negedge clk) begin
    if (cycle >= -4) begin
      for (int column = 0; column < COLUMNS; column++) begin
        if ((w_valid[column+1] ^ w_first[column+1] ^ w_last[column+1] ^ d_valid[column+1]) === 1'bx) begin
          $display("ERROR cycle %0d tile %0d: control output unknown (%b%b%b%b)", cycle, column,
                   w_valid[column+1], w_first[column+1], w_last[column+1], d_valid[column+1]);
          errors++;
        end
        if (scan_out[column] !== '0) begin
          $display("ERROR cycle %0d tile %0d: scan_out not zero", cycle, column);
          errors++;
        end
        if (cycle >= -2) begin
          hop_checks++;
          if (w_data[column+1] !== previous_w_data[column]
              || w_valid[column+1] !== previous_w_valid[column]
              || w_first[column+1] !== previous_w_first[column]
              || w_last[column+1] !== previous_w_last[column]
              || a_out[column] !== previous_a[column]) begin
            $display("ERROR cycle %0d tile %0d: hop is not one cycle", cycle, column);
            errors++;
          end
        end
      end
    end
  end

  // CHECK DRAINED WORDS
  always @(negedge clk) begin
    if (cycle >= 0 && d_valid[COLUMNS] === 1'b1) begin
      if (received >= word_count) begin
        $display("ERROR cycle %0d: unexpected word %h", cycle, d_data[COLUMNS]);
        errors++;
      end else begin
        checked_words++;
        if (expected_nan[received]) begin
          nan_words++;
          if (d_data[COLUMNS][50] !== 1'b1) begin
            $display("ERROR word %0d: NaN flag missing, got %h", received, d_data[COLUMNS]);
            errors++;
          end
          if ((^d_data[COLUMNS]) === 1'bx) begin
            $display("ERROR word %0d: NaN word not deterministic, got %h", received, d_data[COLUMNS]);
            errors++;
          end
        end else if (d_data[COLUMNS] !== {1'b0, 50'(expected_sum[received])}) begin
          $display("ERROR word %0d: got %h expected %h", received, d_data[COLUMNS],
                   {1'b0, 50'(expected_sum[received])});
          errors++;
        end
        word_cycle[received] = cycle;
      end
      received++;
    end
  end

  // LATENCY OF THE WEST TILE
  always @(negedge clk) begin
    if (last_beat_cycle < 0 && cycle >= 0 && w_valid[0] === 1'b1 && w_last[0] === 1'b1) begin
      last_beat_cycle = cycle;
    end
    if (first_own_cycle < 0 && d_valid[1] === 1'b1) begin
      first_own_cycle = cycle;
    end
    if (first_east_cycle < 0 && d_valid[COLUMNS] === 1'b1) begin
      first_east_cycle = cycle;
    end
  end

  // TEST SEQUENCE
  initial begin
    // random blocks with bubbles and NaNs
    add_gap(3);
    for (int block = 0; block < 60; block++) begin
      add_block($urandom_range(24, 16), 1, 0, 20);
      add_gap($urandom_range(3, 0));
    end
    for (int block = 0; block < 60; block++) begin
      add_block($urandom_range(40, 16), 2, 0, 20);
    end

    // K = 256 back to back
    add_gap(20);
    contiguous_from = word_count;
    for (int block = 0; block < 40; block++) begin
      add_block(16, 0, 0, 10);
    end
    contiguous_to = word_count;
    add_gap(20);

    // extremes at K = 4096
    add_block(256, 0, 1, 0);
    add_block(256, 0, 2, 0);
    add_block(256, 2, 3, 0);
    add_block(256, 1, 0, 0);
    add_gap(60);

    $display("stimulus: %0d cycles, %0d expected words", beat_count, word_count);
    wait (cycle == beat_count + 40);

    if (received != word_count) begin
      $display("ERROR: received %0d words, expected %0d", received, word_count);
      errors++;
    end
    for (int word = contiguous_from + 1; word < contiguous_to; word++) begin
      if (word_cycle[word] != word_cycle[word-1] + 1) begin
        $display("ERROR word %0d: back-to-back drain has a gap", word);
        errors++;
      end
    end
    $display("west tile: last beat on w_in in cycle %0d, first own word on d_out in cycle %0d (%0d cycles)",
             last_beat_cycle, first_own_cycle, first_own_cycle - last_beat_cycle);
    $display("east tile: first word of the row on d_out in cycle %0d (%0d cycles after the last beat)",
             first_east_cycle, first_east_cycle - last_beat_cycle);
    $display("checked %0d words (%0d NaN), %0d hop checks", checked_words, nan_words, hop_checks);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
