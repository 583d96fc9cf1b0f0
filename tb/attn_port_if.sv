`timescale 1ns / 1ps

// Engine inputs as the bench drives them
interface attn_port_if (
  input logic clk,
  input logic ring_clk,
  input logic tck
);

  logic         rst_n;
  logic         partner_rst_n;
  logic         ring_rst_n;
  logic         tap_trst_n;

  logic         ld_valid;
  logic [511:0] ld_data;
  logic [2:0]   ld_kind;
  logic [9:0]   ld_index;

  logic         me_credit;

  logic         ring_in_valid;
  logic [47:0]  ring_in_data;

  logic         tap_tms;
  logic         tap_tdi;

  logic         scan_mode;
  logic         scan_en;
  logic [39:0]  scan_in;

endinterface
