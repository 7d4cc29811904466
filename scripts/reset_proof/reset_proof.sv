// Proof of the reset timing that the two-cycle clear-path rules of the
// constraints rest on (specification, Resets).
//
// ravine_mlr_reset_cone is the cone of the design's resets, cut by run.sh
// from the whole RTL: the top's core and AXI synchronizers and each site's
// own, with the wiring between them as the RTL has it. In functional mode
// scan_mode is 0. The AXI synchronizer is alone in its cone, so it is run
// here on the core clock and its samples count as AXI cycles.
//
// Each sample below is a synchronizer output between two rising edges. A
// reset "asserts at edge k" when its output is 1 before edge k and 0 after.
// A flip-flop on that reset is held at edge k + 1 by the output after edge
// k, and at edge k + 2 by the output after edge k + 1.
//
//  held_two   Once a synchronized reset asserts, it stays asserted after the
//             next edge as well, so the registers that it clears behind a
//             clock gate are held at both edges of a two-cycle clear path
//             into the gate's enable.
//  site_held  When a site's reset asserts at edge k, the core reset is
//             asserted after edges k and k + 1, so the registers that the
//             core reset clears are held at edges k + 1 and k + 2, and a
//             clear path from a site's reset into them has two cycles.
//
// A clear path into a register of the same reset needs neither: that
// register is held at edge k + 1 by the output after edge k itself.
//
// Assumption: once a reset pin falls it stays low for at least its minimum
// of samples, and it is low from power-up for that long. The specification
// asks for 6 core cycles of rst_n and 2 AXI cycles of s_axi_aresetn.
module reset_proof #(
  parameter int CORE_MIN_LOW = 6,
  parameter int AXI_MIN_LOW = 2
) (
  input logic clk,
  input logic rst_n,
  input logic s_axi_aresetn
);

  logic       core_reset_n;
  logic       axi_reset_n;
  logic [3:0] site_reset_n;

  ravine_mlr_reset_cone u_cone (
    .clk               (clk),
    .rst_n             (rst_n),
    .s_axi_aclk        (clk),
    .s_axi_aresetn     (s_axi_aresetn),
    .fmt0_compare_high ('0),
    .fmt0_compare_low  ('0),
    .fmt1_compare_high ('0),
    .fmt1_compare_low  ('0),
    .fmt2_compare_high ('0),
    .fmt2_compare_low  ('0),
    .fmt3_compare_high ('0),
    .fmt3_compare_low  ('0),
    .fill_valid        (1'b0),
    .fill_address      ('0),
    .fill_data         ('0),
    .s_axi_awvalid     (1'b0),
    .s_axi_awaddr      ('0),
    .s_axi_wvalid      (1'b0),
    .s_axi_wdata       ('0),
    .s_axi_wstrb       ('0),
    .s_axi_bready      (1'b0),
    .s_axi_arvalid     (1'b0),
    .s_axi_araddr      ('0),
    .s_axi_rready      (1'b0),
    .scan_enable       (1'b0),
    .scan_mode         (1'b0),
    .scan_in           ('0),
    .core_reset_n      (core_reset_n),
    .axi_reset_n       (axi_reset_n),
    .\u_site0.reset_n  (site_reset_n[0]),
    .\u_site1.reset_n  (site_reset_n[1]),
    .\u_site2.reset_n  (site_reset_n[2]),
    .\u_site3.reset_n  (site_reset_n[3])
  );

`ifdef FORMAL
  // Samples of each pin so far low in a row, and time since power-up
  logic [3:0] core_low_run = 4'd0;
  logic [3:0] axi_low_run = 4'd0;
  logic [3:0] age = 4'd0;
  // Synchronizer outputs one and two samples back: core, AXI, sites 0 to 3
  logic [5:0] now, back_1, back_2;

  assign now = {site_reset_n, axi_reset_n, core_reset_n};

  always_ff @(posedge clk) begin
    core_low_run <= rst_n ? 4'd0 : (core_low_run == 4'd15 ? 4'd15 : core_low_run + 4'd1);
    axi_low_run <= s_axi_aresetn ? 4'd0 : (axi_low_run == 4'd15 ? 4'd15 : axi_low_run + 4'd1);
    age <= age == 4'd15 ? 4'd15 : age + 4'd1;
    back_1 <= now;
    back_2 <= back_1;
  end

  // A pin rises only after its minimum of low samples, and starts low
  always_comb begin
    if (age < CORE_MIN_LOW)
      assume (!rst_n);
    if (age < AXI_MIN_LOW)
      assume (!s_axi_aresetn);
    if (rst_n && core_low_run != 4'd0)
      assume (core_low_run >= CORE_MIN_LOW);
    if (s_axi_aresetn && axi_low_run != 4'd0)
      assume (axi_low_run >= AXI_MIN_LOW);
  end

  // Before the pins have been low through both stages of both levels of
  // synchronizer, their power-up state is not a reset
  logic settled;
  assign settled = age >= 4'd6;

  always_comb begin
    if (settled) begin
      for (int r = 0; r < 6; r++)
        // held_two
        if (back_2[r] && !back_1[r])
          assert (!now[r]);
      for (int k = 0; k < 4; k++) begin
        // site_held: site k asserted at the last edge, or at the one before
        if (back_1[2 + k] && !now[2 + k])
          assert (!core_reset_n);
        if (back_2[2 + k] && !back_1[2 + k])
          assert (!core_reset_n);
      end
    end
  end

  // The properties' conditions are reached after power-up (task cover)
  always_comb begin
    cover (settled && back_2[0] && !back_1[0]);
    cover (settled && back_2[1] && !back_1[1]);
    cover (settled && back_2[5] && !back_1[5]);
  end
`endif

endmodule
