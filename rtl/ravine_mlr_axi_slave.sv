// AXI4-Lite slave in the axi_clk domain, one access at a time.
// Addresses and write data are held until the access is answered. Accesses
// that the map, the alignment or the strobes refuse, and those that saw a core
// reset, are answered here with SLVERR. The others are passed to the core
// side as a request level with its address and data, which stay in their
// registers until the core side answers or the core reset is seen.
module ravine_mlr_axi_slave (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_enable,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,

  // To the core domain
  output logic        request,
  output logic        request_write,
  output logic [12:0] request_word,
  output logic [31:0] request_data,

  // From the core domain
  input  logic        core_alive,
  input  logic        core_busy,
  input  logic        core_done,
  input  logic        core_error,
  input  logic [31:0] core_read_data,
  input  logic        irq_request
);

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  logic        alive_sample;
  logic        busy_sample;
  logic        done_sample;
  logic        error_sample;

  logic        write_address_held;
  logic        write_address_bad;
  logic        write_address_poisoned;
  logic [12:0] write_word;
  logic        write_data_held;
  logic        write_strobe_bad;
  logic        write_data_poisoned;
  logic        read_address_held;
  logic        read_address_bad;
  logic        read_address_poisoned;
  logic [12:0] read_word;

  logic        write_address_take;
  logic        write_data_take;
  logic        read_address_take;
  logic        write_response_take;
  logic        read_response_take;
  logic        write_address_held_next;
  logic        write_data_held_next;
  logic        read_address_held_next;

  logic        idle;
  logic        write_start;
  logic        read_start;
  logic        write_refused;
  logic        read_refused;
  logic        write_issue;
  logic        read_issue;
  logic        write_refuse;
  logic        read_refuse;
  logic        abort;
  logic        complete;
  logic        read_data_load;
  logic        write_address_clk;
  logic        write_data_clk;
  logic        read_address_clk;
  logic        read_data_clk;

  // Core state, sampled straight from core registers
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      alive_sample <= 1'b0;
      busy_sample <= 1'b1;
      done_sample <= 1'b0;
      error_sample <= 1'b0;
      irq <= 1'b0;
    end else begin
      alive_sample <= core_alive;
      busy_sample <= core_busy;
      done_sample <= core_done;
      error_sample <= core_error;
      irq <= irq_request;
    end
  end

  // Handshakes
  assign write_address_take = s_axi_awvalid & s_axi_awready;
  assign write_data_take = s_axi_wvalid & s_axi_wready;
  assign read_address_take = s_axi_arvalid & s_axi_arready;
  assign write_response_take = s_axi_bvalid & s_axi_bready;
  assign read_response_take = s_axi_rvalid & s_axi_rready;

  assign write_address_held_next = write_address_take | (write_address_held & !write_response_take);
  assign write_data_held_next = write_data_take | (write_data_held & !write_response_take);
  assign read_address_held_next = read_address_take | (read_address_held & !read_response_take);

  // Held addresses and data. An access that was held while the core was seen
  // in reset is poisoned and answered with SLVERR.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_address_held <= 1'b0;
      write_address_poisoned <= 1'b0;
      write_data_held <= 1'b0;
      write_data_poisoned <= 1'b0;
      read_address_held <= 1'b0;
      read_address_poisoned <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      write_address_held <= write_address_held_next;
      write_data_held <= write_data_held_next;
      read_address_held <= read_address_held_next;
      write_address_poisoned <= write_address_held_next
                                & (!alive_sample | (write_address_poisoned & !write_address_take));
      write_data_poisoned <= write_data_held_next
                             & (!alive_sample | (write_data_poisoned & !write_data_take));
      read_address_poisoned <= read_address_held_next
                               & (!alive_sample | (read_address_poisoned & !read_address_take));

      // Write data of an accepted address is taken also in a core reset
      s_axi_awready <= !write_address_held_next & alive_sample;
      s_axi_wready <= !write_data_held_next & (write_address_held_next | alive_sample);
      s_axi_arready <= !read_address_held_next & alive_sample;
    end
  end

  ravine_clock_gate u_write_address_gate (
    .clk         (clk),
    .enable      (write_address_take),
    .scan_enable (scan_enable),
    .gated_clk   (write_address_clk)
  );

  always_ff @(posedge write_address_clk) begin
    write_word <= s_axi_awaddr[14:2];
    write_address_bad <= write_refused_by_map(s_axi_awaddr);
  end

  ravine_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (write_data_take),
    .scan_enable (scan_enable),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    request_data <= s_axi_wdata;
    write_strobe_bad <= s_axi_wstrb != 4'b1111;
  end

  ravine_clock_gate u_read_address_gate (
    .clk         (clk),
    .enable      (read_address_take),
    .scan_enable (scan_enable),
    .gated_clk   (read_address_clk)
  );

  always_ff @(posedge read_address_clk) begin
    read_word <= s_axi_araddr[14:2];
    read_address_bad <= read_refused_by_map(s_axi_araddr);
  end

  // Start, writes first
  assign idle = !request & !s_axi_bvalid & !s_axi_rvalid;
  assign write_start = idle & write_address_held & write_data_held;
  assign read_start = idle & read_address_held & !(write_address_held & write_data_held);
  assign write_refused = write_address_bad | write_strobe_bad | !alive_sample
                       | write_address_poisoned | write_data_poisoned;
  assign read_refused = read_address_bad | read_address_poisoned | !alive_sample;
  assign write_refuse = write_start & write_refused;
  assign read_refuse = read_start & read_refused;
  assign write_issue = write_start & !write_refused & !busy_sample;
  assign read_issue = read_start & !read_refused & !busy_sample;

  // Finish on the core's answer, or with SLVERR once the core is seen in reset
  assign abort = request & !alive_sample;
  assign complete = request & alive_sample & done_sample;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      request <= 1'b0;
      request_write <= 1'b0;
      request_word <= '0;
    end else begin
      if (write_issue | read_issue) begin
        request <= 1'b1;
        request_write <= write_issue;
        request_word <= write_issue ? write_word : read_word;
      end
      if (abort | complete) begin
        request <= 1'b0;
      end
    end
  end

  // Write response
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESPONSE_OKAY;
    end else begin
      if (write_refuse | ((abort | complete) & request_write)) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= (write_refuse | abort | error_sample) ? RESPONSE_SLVERR : RESPONSE_OKAY;
      end
      if (write_response_take) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  // Read response. The read data follows the core's answer register while we
  // wait, so it is taken in the same sample as the done flag.
  assign read_data_load = read_refuse | (request & !request_write & !complete);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESPONSE_OKAY;
    end else begin
      if (read_refuse | ((abort | complete) & !request_write)) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp <= (read_refuse | abort | error_sample) ? RESPONSE_SLVERR : RESPONSE_OKAY;
      end
      if (read_response_take) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  ravine_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (read_data_load),
    .scan_enable (scan_enable),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge reset_n) begin
    if (!reset_n) begin
      s_axi_rdata <= '0;
    end else if (read_refuse | abort) begin
      s_axi_rdata <= '0;
    end else begin
      s_axi_rdata <= core_read_data;
    end
  end

  // Address map
  function automatic logic read_refused_by_map(input logic [15:0] address);
    logic top_word_bad;
    top_word_bad = (address[15:12] == 4'h0) & (address[11:2] > 10'd6);
    return (address[1:0] != 2'b00) | (address >= 16'h5000) | top_word_bad;
  endfunction

  function automatic logic write_refused_by_map(input logic [15:0] address);
    logic top_word_writable;
    top_word_writable = (address[11:2] == 10'd1) | (address[11:2] == 10'd3) | (address[11:2] == 10'd4)
                      | (address[11:2] == 10'd5) | (address[11:2] == 10'd6);
    return (address[1:0] != 2'b00) | (address >= 16'h5000) | ((address[15:12] == 4'h0) & !top_word_writable);
  endfunction

endmodule
