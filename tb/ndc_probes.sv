// Ironstone-NDC RTL probes
`timescale 1ns / 1ps
`include "ndc_neighbor_term.svh"

module ndc_divider_probe
  import ndc_tb_pkg::*;
(
  input logic clk_s,
  input logic test_mode,
  input logic div_rst,
  input logic half,
  input logic quarter,
  input logic h_phase,
  input logic q_phase,
  input logic clk_h,
  input logic clk_q,
  input logic [3:0] band_div_rst,
  input logic [3:0] band_half,
  input logic [3:0] band_phase,
  input logic [3:0] band_clk_h,
  input logic [3:0] band_rst,
  input logic [3:0] apply
);

  int edge_count = 0;
  int reset_length = 0;
  bit armed = 1'b0;
  logic last_half;
  logic last_quarter;

  always @(posedge clk_s)
    edge_count++;

  // Compare the dividers after every clk_s edge
  // Start once a whole div_rst pulse has been seen, because the dividers run free before
  // the first reset, and stop while test_mode is high.
  always @(negedge clk_s) begin
    probe_present = 1'b1;
    if (test_mode) begin
      armed = 1'b0;
      reset_length = 0;
    end else if (div_rst === 1'b1) begin
      reset_length++;
    end else begin
      if (reset_length >= 8) begin
        armed = 1'b1;
        probe_divider_resets++;
        probe_release_cycle = edge_count;
      end
      reset_length = 0;
    end

    if (armed) begin
      probe_cycles++;
      if (band_div_rst !== {4{div_rst}})
        probe_error(edge_count, $sformatf("div_rst %b at the top, %b in bands 3 to 0", div_rst, band_div_rst));
      if (band_half !== {4{half}} || band_phase !== {4{half}} || h_phase !== half)
        probe_error(edge_count, $sformatf("clk_h dividers apart: top %b (phase %b), bands 3 to 0 %b (phase %b)", half, h_phase,
                       band_half, band_phase));
      if (band_clk_h !== {4{clk_h}} || clk_h !== half)
        probe_error(edge_count, $sformatf("clk_h %b at the top, %b in bands 3 to 0", clk_h, band_clk_h));
      if (clk_q !== quarter || q_phase !== quarter)
        probe_error(edge_count, $sformatf("clk_q %b, divider %b, phase %b", clk_q, quarter, q_phase));
      if (div_rst && reset_length > 1) begin
        if (half !== 1'b0 || quarter !== 1'b0)
          probe_error(edge_count, $sformatf("dividers at %b%b in div_rst", quarter, half));
      end else if (!div_rst && probe_release_cycle != edge_count) begin
        if (half === last_half)
          probe_error(edge_count, "clk_h divider missed a toggle");
        if (quarter !== last_quarter && last_half !== 1'b0)
          probe_error(edge_count, "clk_q changed on a falling clk_h edge");
        if (quarter === last_quarter && last_half === 1'b0)
          probe_error(edge_count, "clk_q did not change on a rising clk_h edge");
      end

      // Check the coefficient loads
      if (band_rst !== {4{band_rst[0]}})
        probe_error(edge_count, $sformatf("coefficient reset %b in bands 3 to 0", band_rst));
      if (apply !== {4{apply[0]}})
        probe_error(edge_count, $sformatf("kern_apply %b at the coefficient registers of bands 3 to 0", apply));
      else if (apply[0] === 1'b1) begin
        probe_apply_count++;
        probe_apply_cycle = edge_count;
      end
    end
    last_half = half;
    last_quarter = quarter;
  end

endmodule

bind ndc_top ndc_divider_probe u_divider_probe (
  .clk_s       (clk_s),
  .test_mode   (test_mode),
  .div_rst     (u_clock_reset.div_rst),
  .half        (u_clock_reset.half),
  .quarter     (u_clock_reset.quarter),
  .h_phase     (u_clock_reset.h_phase),
  .q_phase     (u_clock_reset.q_phase),
  .clk_h       (u_clock_reset.clk_h),
  .clk_q       (u_clock_reset.clk_q),
  .band_div_rst({u_band3.u_divider.div_rst_q, u_band2.u_divider.div_rst_q, u_band1.u_divider.div_rst_q,
                 u_band0.u_divider.div_rst_q}),
  .band_half   ({u_band3.u_divider.half, u_band2.u_divider.half, u_band1.u_divider.half, u_band0.u_divider.half}),
  .band_phase  ({u_band3.u_divider.phase, u_band2.u_divider.phase, u_band1.u_divider.phase,
                 u_band0.u_divider.phase}),
  .band_clk_h  ({u_band3.u_divider.clk_h, u_band2.u_divider.clk_h, u_band1.u_divider.clk_h,
                 u_band0.u_divider.clk_h}),
  .band_rst    ({u_band3.u_coef.rst, u_band2.u_coef.rst, u_band1.u_coef.rst, u_band0.u_coef.rst}),
  .apply       ({u_band3.u_coef.apply_q, u_band2.u_coef.apply_q, u_band1.u_coef.apply_q, u_band0.u_coef.apply_q})
);

module ndc_neighbor_probe
  import ndc_tb_pkg::*;
#(
  parameter int REGISTERS = 1
) (
  input logic clk_s,
  input logic test_mode,
  input logic rst,
  input logic [REGISTERS-1:0] term
);

  string names [REGISTERS] = `NEIGHBOR_NAMES;
  int edge_count = 0;
  int edges_after_reset = -1;
  bit reset_seen = 1'b0;
  bit armed = 1'b0;

  initial
    probe_neighbor_registers = REGISTERS;

  always @(posedge clk_s)
    edge_count++;

  // Check the held term after every clk_s edge
  // The flat timing holds it at 0 from the seventh edge after reset in functional mode. Once
  // armed, the probe also checks through later resets, which do not reach the term.
  always @(negedge clk_s) begin
    if (test_mode) begin
      armed = 1'b0;
      reset_seen = 1'b0;
    end else if (rst === 1'b1) begin
      reset_seen = 1'b1;
      edges_after_reset = -1;
    end else if (reset_seen) begin
      edges_after_reset++;
      if (edges_after_reset == 7) begin
        armed = 1'b1;
        probe_neighbor_resets++;
      end
    end

    if (armed) begin
      probe_neighbor_cycles++;
      if (term !== '0) begin
        string set_names;
        int set_count;
        set_names = "";
        set_count = 0;
        for (int index = 0; index < REGISTERS; index++)
          if (term[index] !== 1'b0) begin
            if (set_count < 3)
              set_names = {set_names, (set_count > 0) ? ", " : "", names[index]};
            set_count++;
          end
        probe_error(edge_count, $sformatf("neighbor term of band 3 not 0 %s, %0d registers set (%s%s)",
                                          (edges_after_reset < 0) ? "in reset" :
                                          $sformatf("%0d edges after reset", edges_after_reset),
                                          set_count, set_names, (set_count > 3) ? " and more" : ""));
      end
    end
  end

endmodule

bind ndc_top ndc_neighbor_probe #(.REGISTERS(`NEIGHBOR_REGISTERS)) u_neighbor_probe (
  .clk_s    (u_band3.clk_s),
  .test_mode(test_mode),
  .rst      (u_band3.rst),
  .term     (`NEIGHBOR_TERM)
);
