module column_integrator (
    input  logic             clk,
    input  logic             reset_n,
    input  logic             test_mode,
    input  logic [8:0]       read_address,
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
  logic [15:0]                   low_mask;

  logic                          s3_active;
  logic [8:0]                    s3_beat;
  logic [1:0][10:0]              s3_boxcar;
  logic [1:0][15:0]              s3_background;
  logic [1:0][15:0]              s3_decay;
  logic [1:0][15:0]              s3_gain;
  logic [1:0]                    s3_borrow;
  logic [HISTORY_RAMS-1:0][31:0] s3_history;

  logic                          s4_active;
  logic [8:0]                    s4_beat;
  logic [1:0][15:0]              s4_background;
  logic [1:0][10:0]              s4_boxcar;
  logic [HISTORY_RAMS-1:0][31:0] s4_history;

  // memories, read at the beat count and written from stage 4
  sram_2p_512x32 u_background_ram (
      .clk           (clk),
      .test_mode     (test_mode),
      .write_enable  (s4_active),
      .write_address (s4_beat),
      .write_data    ({s4_background[1], s4_background[0]}),
      .read_enable   (1'b1),
      .read_address  (read_address),
      .read_data     (background_word)
  );

  sram_2p_512x32 u_boxcar_ram (
      .clk           (clk),
      .test_mode     (test_mode),
      .write_enable  (s4_active),
      .write_address (s4_beat),
      .write_data    ({5'd0, s4_boxcar[1], 5'd0, s4_boxcar[0]}),
      .read_enable   (1'b1),
      .read_address  (read_address),
      .read_data     (boxcar_word)
  );

  for (genvar k = 0; k < HISTORY_RAMS; k++) begin : g_history
    sram_2p_512x32 u_history_ram (
        .clk           (clk),
        .test_mode     (test_mode),
        .write_enable  (s4_active),
        .write_address (s4_beat),
        .write_data    (s4_history[k]),
        .read_enable   (1'b1),
        .read_address  (read_address),
        .read_data     (history_word[k])
    );
  end

  // history shift: each memory takes its own newer line as the older one
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      s3_history <= '0;
    end else if (s2_prime) begin
      s3_history <= {HISTORY_RAMS{s2_pixels, s2_pixels}};
    end else begin
      s3_history[0] <= {history_word[0][15:0], s2_pixels};
      for (int k = 1; k < HISTORY_RAMS; k++) begin
        s3_history[k] <= {history_word[k][15:0], history_word[k-1][31:16]};
      end
    end
  end

  // The background update is split so that stage 3 holds only the shifts:
  // B' = B - (B >> k) + (32 S' >> k) - borrow, where the borrow is taken
  // from the bits that both shifts drop. This equals B + ((32 S' - B) >>> k)
  // exactly, and stage 4 adds the four terms in one carry chain.
  assign low_mask = ~(16'hffff << k_exp);

  for (genvar column = 0; column < 2; column++) begin : g_column
    logic [7:0]  pixel;
    logic [7:0]  oldest_pixel;
    logic [15:0] background;
    logic [10:0] boxcar;
    logic [16:0] residual;
    logic [15:0] negated_residual;
    logic [10:0] boxcar_next;
    logic [15:0] scaled_boxcar;
    logic [15:0] gain;
    logic        borrow;

    assign pixel = s2_pixels[8*column +: 8];
    assign background = background_word[16*column +: 16];
    assign boxcar = boxcar_word[16*column +: 11];
    assign oldest_pixel = history_word[HISTORY_RAMS-1][16+8*column +: 8];

    // residual against the stored background
    assign residual = {1'b0, pixel, 8'd0} - {1'b0, background};
    assign negated_residual = background - {pixel, 8'd0};

    // boxcar and the parts of the background update
    assign boxcar_next = boxcar + 11'(pixel) - 11'(oldest_pixel);
    assign scaled_boxcar = {boxcar_next, 5'd0};
    assign gain = scaled_boxcar >> k_exp;
    assign borrow = (scaled_boxcar & low_mask) < (background & low_mask);

    // a priming beat takes its own pixel as the whole history, so its
    // residual is 0 and it writes B = 256 x and S = 8 x
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        s3_residual[column] <= '0;
        s3_abs_residual[column] <= '0;
        s3_boxcar[column] <= '0;
        s3_background[column] <= '0;
        s3_decay[column] <= '0;
        s3_gain[column] <= '0;
        s3_borrow[column] <= 1'b0;
      end else if (s2_prime) begin
        s3_residual[column] <= '0;
        s3_abs_residual[column] <= '0;
        s3_boxcar[column] <= {pixel, 3'd0};
        s3_background[column] <= {pixel, 8'd0};
        s3_decay[column] <= '0;
        s3_gain[column] <= '0;
        s3_borrow[column] <= 1'b0;
      end else begin
        s3_residual[column] <= residual[16:5];
        s3_abs_residual[column] <= residual[16] ? negated_residual : residual[15:0];
        s3_boxcar[column] <= boxcar_next;
        s3_background[column] <= background;
        s3_decay[column] <= background >> k_exp;
        s3_gain[column] <= gain;
        s3_borrow[column] <= borrow;
      end
    end

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        s4_background[column] <= '0;
        s4_boxcar[column] <= '0;
      end else begin
        s4_background[column] <= s3_background[column] - s3_decay[column] + s3_gain[column] - 16'(s3_borrow[column]);
        s4_boxcar[column] <= s3_boxcar[column];
      end
    end
  end

  // tags and history write data
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      s3_active <= 1'b0;
      s3_beat <= '0;
      s4_active <= 1'b0;
      s4_beat <= '0;
      s4_history <= '0;
    end else begin
      s3_active <= s2_active;
      s3_beat <= s2_beat;
      s4_active <= s3_active;
      s4_beat <= s3_beat;
      s4_history <= s3_history;
    end
  end

endmodule
