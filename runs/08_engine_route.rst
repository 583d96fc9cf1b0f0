Engine routing and its shift-mode hold
======================================

The engine routes its own cells on M2 to M7 around the four slices, whose abstracts block M1 to
M6, and its grid stands on M7 to M9.

Cause
-----

The first detailed route left 49 spacing violations on M6, all at the east edge of u_slice2::

    violation type: Metal Spacing
        srcs: net:VDD inst:u_slice2
        bbox = (424.8240, 50.4330) - (424.8720, 50.7210) on Layer M6

The top's own M6 straps ended 24 nm from the slice's M6 obstruction. With that mended, the
final timing of shift mode failed hold at FF by 14.7 ps, on paths that no earlier repair saw::

    Startpoint: u_cfg_regs.fetch_acknowledge$_DFF_P_ (clocked by ring_clk)
    Endpoint: u_cfg_fetch.u_acknowledge_sync.meta$_DFF_P_ (clocked by clk)
    -14.7   slack (VIOLATED)
    Startpoint: ring_rst_n (input port clocked by ring_clk)
    Endpoint: u_ring_reset.release_stage[1]$_DFF_PN0_ (removal check)
     -6.6   slack (VIOLATED)

Shift times clk and ring_clk as one clock, and the resets as the tester's inputs, while the
layout's own mode, like func, took both as asynchronous and checked no hold there. A second
repair in shift mode inside the routing session did not help: a constraint file read on top of
another keeps the first one's exceptions, and the session then saw -7,778 ps of setup.

Fix
---

The slices' grid in the engine now has the same 2 um halo as the memories', which stops the
top's M5 and M6 straps short of the slices' edges. The layout's own mode keeps hold between clk
and ring_clk, as shift checks it, so the one hold repair covers those paths.

For the resets two attempts failed before the third held. Keeping the removal checks of both
reset pins in the layout's own mode, with the pins arriving at 0 ps as in func, asked for 350 ps
on every reset path and left -105.7 ps of setup and -90.9 ps of hold after the global route.
Letting both arrive at the mean clock arrival, as in shift, timed rst_n into ld_ready through the
scan-mode reset bypass against the 500 ps output budget (-199.1 ps). Now only ring_rst_n arrives at
its clock's mean in the layout's own mode and keeps its removal checks. rst_n stays as in func:
its removal in shift had 23 ps to spare.

The constraint check of the flow also skipped the tool's own messages wrongly: an information
line inside check_setup's report had stopped the final timing as an unconstrained endpoint.

===================================  ============  ============
figure (engine, routed)              before        after
===================================  ============  ============
router violations                    49            0
shift hold at FF, worst              -14.7 ps      +10.0 ps
ring_rst_n removal in shift, SS      -27.2 ps      met
func setup at SS, latches aside      +21.7 ps      +9.6 ps
===================================  ============  ============
