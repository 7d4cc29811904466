// Top registers in the core domain
module ravine_mlr_registers (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_enable,

  input  logic        access,
  input  logic        write,
  input  logic [2:0]  word,
  input  logic [3:0]  write_data,
  output logic [31:0] read_data,

  input  logic [3:0]  site_active,
  input  logic [3:0]  site_waiting,
  input  logic [3:0]  active_fall,
  input  logic        release_event,
  input  logic        fill_event,

  output logic [3:0]  site_enable,
  output logic        irq_request
);

  localparam logic [31:0] BLOCK_ID = 32'h524D_0002;

  localparam logic [2:0] WORD_ID = 3'd0;
  localparam logic [2:0] WORD_SITE_ENABLE = 3'd1;
  localparam logic [2:0] WORD_SITE_STATE = 3'd2;
  localparam logic [2:0] WORD_IRQ_STATUS = 3'd3;
  localparam logic [2:0] WORD_IRQ_ENABLE = 3'd4;
  localparam logic [2:0] WORD_FILL_COUNT = 3'd5;
  localparam logic [2:0] WORD_RELEASE_COUNT = 3'd6;

  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic [3:0]  irq_clear;
  logic [31:0] fill_count;
  logic [31:0] release_count;
  logic        fill_count_clk;
  logic        release_count_clk;
  logic        write_site_enable;
  logic        write_irq_status;
  logic        write_irq_enable;
  logic        clear_fill_count;
  logic        clear_release_count;

  assign write_site_enable = access & write & (word == WORD_SITE_ENABLE);
  assign write_irq_status = access & write & (word == WORD_IRQ_STATUS);
  assign write_irq_enable = access & write & (word == WORD_IRQ_ENABLE);
  assign clear_fill_count = access & write & (word == WORD_FILL_COUNT);
  assign clear_release_count = access & write & (word == WORD_RELEASE_COUNT);

  assign irq_clear = write_irq_status ? write_data : 4'b0000;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      site_enable <= 4'b1111;
      irq_status <= '0;
      irq_enable <= '0;
      irq_request <= 1'b0;
    end else begin
      if (write_site_enable) begin
        site_enable <= write_data;
      end
      if (write_irq_enable) begin
        irq_enable <= write_data;
      end
      // A fall in the cycle of a clear is kept
      irq_status <= (irq_status & ~irq_clear) | active_fall;
      irq_request <= |(irq_status & irq_enable);
    end
  end

  // Event counters
  //
  // A write clears a counter but counts the event of its own cycle, which a
  // read in that cycle could not have returned.
  ravine_clock_gate u_fill_count_gate (
    .clk         (clk),
    .enable      (fill_event | clear_fill_count),
    .scan_enable (scan_enable),
    .gated_clk   (fill_count_clk)
  );

  always_ff @(posedge fill_count_clk or negedge reset_n) begin
    if (!reset_n) begin
      fill_count <= '0;
    end else begin
      fill_count <= clear_fill_count ? {31'd0, fill_event} : fill_count + 32'd1;
    end
  end

  ravine_clock_gate u_release_count_gate (
    .clk         (clk),
    .enable      (release_event | clear_release_count),
    .scan_enable (scan_enable),
    .gated_clk   (release_count_clk)
  );

  always_ff @(posedge release_count_clk or negedge reset_n) begin
    if (!reset_n) begin
      release_count <= '0;
    end else begin
      release_count <= clear_release_count ? {31'd0, release_event} : release_count + 32'd1;
    end
  end

  // Read
  always_comb begin
    case (word)
      WORD_ID:            read_data = BLOCK_ID;
      WORD_SITE_ENABLE:   read_data = {28'd0, site_enable};
      WORD_SITE_STATE:    read_data = {24'd0, site_waiting, site_active};
      WORD_IRQ_STATUS:    read_data = {28'd0, irq_status};
      WORD_IRQ_ENABLE:    read_data = {28'd0, irq_enable};
      WORD_FILL_COUNT:    read_data = fill_count;
      WORD_RELEASE_COUNT: read_data = release_count;
      default:            read_data = '0;
    endcase
  end

endmodule
