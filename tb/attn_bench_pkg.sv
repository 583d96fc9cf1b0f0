`timescale 1ns / 1ps

// Bench classes: drivers, monitors, link partner and runs
package attn_bench_pkg;

  import attn_ref_pkg::*;
  import attn_scoreboard_pkg::*;

  // TCK runs while set; when cleared, TCK stops low after its next fall
  bit tck_running = 1'b1;

  `include "attn_load_driver.svh"
  `include "attn_link_partner.svh"
  `include "attn_ring_host.svh"
  `include "attn_tap_host.svh"
  `include "attn_bench.svh"

endpackage
