module column_integrator (
    input  logic             clk,
    input  logic             reset_n,
    input  logic             test_mode,
    input  logic             read_enable,
    input  logic [8:0]       read_address,
    input  logic             ahead_enable,
    input  logic [8:0]       ahead_address,
    input  logic             s1_active,
    input  logic [8:0]       s1_beat,
    input  logic             s1_prime,
    input  logic             s2_active,
    input  logic [8:0]       s2_beat,
    input  logic             s2_prime,
    input  logic [15:0]      s2_pixels,
    input  logic [2:0]       k_exp,
    output logic [1:0][11:0] s3_residual,
    output logic [1:0][15:0] s3_abs_residual
);

  localparam int HISTORY_RAMS = 4;

  logic [31:0]                   background_word;
  logic [31:0]                   boxcar_word;
  logic [HISTORY_RAMS-1:0][31:0] history_word;
  logic [2:0]                    oldest_slot;
  logic [HISTORY_RAMS-1:0]       history_read;
  logic [31:0]                   oldest_word;
  logic [15:0]                   oldest_pixels;
  logic [1:0][10:0]              boxcar_next;
  logic [1:0][15:0]              background_next;
  logic [15:0]                   low_mask;
  logic [3:0]                    history_mask;
  logic [HISTORY_RAMS-1:0]       history_write;

  logic [1:0][10:0]              s2_boxcar;
  logic [2:0]                    s2_slot;

  logic                          s3_active;
  logic [8:0]                    s3_beat;
  logic                          s3_prime;
  logic [15:0]                   s3_pixels;
  logic [2:0]                    s3_slot;
  logic [1:0][10:0]              s3_sum;
  logic [1:0][15:0]              s3_background;
  logic [1:0][15:0]              s3_decay;

  logic                          s4_active;
  logic [8:0]                    s4_beat;
  logic                          s4_prime;
  logic [15:0]                   s4_pixels;
  logic [2:0]                    s4_slot;
  logic [1:0][10:0]              s4_boxcar;
  logic [1:0][15:0]              s4_background;
  logic [1:0][15:0]              s4_decay;

  // background, read at the beat count and written at E5
  sram_2p_512x32 u_background_ram (
      .clk           (clk),
      .test_mode     (test_mode),
      .write_enable  (s4_active),
      .write_address (s4_beat),
      .write_data    ({background_next[1], background_next[0]}),
      .write_mask    (4'hf),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (background_word)
  );

  // The boxcar word also holds the slot of the word's oldest history line.
  // It is read one edge ahead, so that the slot selects the one history
  // memory to read at E2, and written at E4.
  sram_2p_512x32 u_boxcar_ram (
      .clk           (clk),
      .test_mode     (test_mode),
      .write_enable  (s3_active),
      .write_address (s3_beat),
      .write_data    ({s3_slot + 3'd1, 2'd0, boxcar_next[1], 5'd0, boxcar_next[0]}),
      .write_mask    (4'hf),
      .read_enable   (ahead_enable),
      .read_address  (ahead_address),
      .read_data     (boxcar_word)
  );

  // The history is a ring of eight slots a word, two in each memory. An
  // active beat that is not priming reads the memory of the oldest slot,
  // takes x8 from it and writes its own pixels over that slot alone. A
  // priming beat reads nothing and fills every slot.
  assign oldest_slot = boxcar_word[31:29];
  assign history_mask = s4_prime ? 4'hf : (s4_slot[0] ? 4'hc : 4'h3);

  for (genvar k = 0; k < HISTORY_RAMS; k++) begin : g_history
    assign history_read[k] = s1_active & ~s1_prime & (oldest_slot[2:1] == 2'(k));
    assign history_write[k] = s4_active & (s4_prime | (s4_slot[2:1] == 2'(k)));

    sram_2p_512x32 u_history_ram (
        .clk           (clk),
        .test_mode     (test_mode),
        .write_enable  (history_write[k]),
        .write_address (s4_beat),
        .write_data    ({s4_pixels, s4_pixels}),
        .write_mask    (history_mask),
        .read_enable   (history_read[k]),
        .read_address  (s1_beat),
        .read_data     (history_word[k])
    );
  end

  assign oldest_word = history_word[s3_slot[2:1]];
  assign oldest_pixels = s3_slot[0] ? oldest_word[31:16] : oldest_word[15:0];

  // The background update B + ((32 S' - B) >>> k) is taken as
  // B - (B >> k) + (32 S' >> k) - borrow, where the borrow comes from the
  // bits that both shifts drop. Stage 4 holds S' and B >> k, and the sum
  // goes to the memory's write pins, which sample it at E5.
  assign low_mask = ~(16'hffff << k_exp);

  for (genvar column = 0; column < 2; column++) begin : g_column
    logic [7:0]  pixel;
    logic [7:0]  oldest_pixel;
    logic [15:0] background;
    logic [16:0] residual;
    logic [15:0] negated_residual;
    logic [15:0] scaled_boxcar;
    logic [15:0] gain;
    logic        borrow;

    assign pixel = s2_pixels[8*column +: 8];
    assign background = background_word[16*column +: 16];

    // residual against the stored background
    assign residual = {1'b0, pixel, 8'd0} - {1'b0, background};
    assign negated_residual = background - {pixel, 8'd0};

    // a priming beat writes B = 256 x and S = 8 x, with a residual of 0
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        s3_residual[column] <= '0;
        s3_abs_residual[column] <= '0;
      end else if (s2_prime) begin
        s3_residual[column] <= '0;
        s3_abs_residual[column] <= '0;
      end else begin
        s3_residual[column] <= residual[16:5];
        s3_abs_residual[column] <= residual[16] ? negated_residual : residual[15:0];
      end
    end

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        s3_sum[column] <= '0;
        s3_background[column] <= '0;
        s3_decay[column] <= '0;
      end else if (s2_prime) begin
        s3_sum[column] <= {pixel, 3'd0};
        s3_background[column] <= {pixel, 8'd0};
        s3_decay[column] <= '0;
      end else begin
        s3_sum[column] <= s2_boxcar[column] + 11'(pixel);
        s3_background[column] <= background;
        s3_decay[column] <= background >> k_exp;
      end
    end

    // boxcar update, written at E4
    assign oldest_pixel = s3_prime ? 8'd0 : oldest_pixels[8*column +: 8];
    assign boxcar_next[column] = s3_sum[column] - 11'(oldest_pixel);

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        s4_boxcar[column] <= '0;
        s4_background[column] <= '0;
        s4_decay[column] <= '0;
      end else begin
        s4_boxcar[column] <= boxcar_next[column];
        s4_background[column] <= s3_background[column];
        s4_decay[column] <= s3_decay[column];
      end
    end

    // background update, written at E5
    assign scaled_boxcar = {s4_boxcar[column], 5'd0};
    assign gain = scaled_boxcar >> k_exp;
    assign borrow = (scaled_boxcar & low_mask) < (s4_background[column] & low_mask);
    assign background_next[column] = s4_prime ? s4_background[column] : s4_background[column] - s4_decay[column] + gain - 16'(borrow);
  end

  // tags, slot and history write data
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      s3_active <= 1'b0;
      s4_active <= 1'b0;
    end else begin
      s3_active <= s2_active;
      s4_active <= s3_active;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      s2_boxcar <= '0;
      s2_slot <= '0;
      s3_beat <= '0;
      s3_prime <= 1'b0;
      s3_pixels <= '0;
      s3_slot <= '0;
      s4_beat <= '0;
      s4_prime <= 1'b0;
      s4_pixels <= '0;
      s4_slot <= '0;
    end else begin
      s2_boxcar <= {boxcar_word[26:16], boxcar_word[10:0]};
      s2_slot <= oldest_slot;
      s3_beat <= s2_beat;
      s3_prime <= s2_prime;
      s3_pixels <= s2_pixels;
      s3_slot <= s2_prime ? 3'd0 : s2_slot;
      s4_beat <= s3_beat;
      s4_prime <= s3_prime;
      s4_pixels <= s3_pixels;
      s4_slot <= s3_slot;
    end
  end

  // checks
  // A beat reads at most one history memory, and one that is not priming
  // writes exactly one.
  always_ff @(posedge clk) begin
    assert ($onehot0(history_read));
    if (s4_active & ~s4_prime) begin
      assert ($onehot(history_write));
    end
  end

endmodule
