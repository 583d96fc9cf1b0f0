Design review
=============

The plan was reviewed against the requirements alone before any design work,
by working concrete cases through it, and the plan was changed for every fault
found. A second reading of the plan added the cases X1 to X3. Both were worked
at the planned array width of 16. When the width was set to 8, the cases R1,
R2, R4 and R5, the memory read pattern, the slice's pipeline constants and the
sizes were worked again through the specification and the RTL at the new
width, as rows W1 to W8. Each row names the failing case, its severity, the
fix or the reason for none, and the testbench run or flow run that covers it.
Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Forward pass with N = 4, 16 or 49 keys at width 16: rows end every 4 to
       52 cycles while the drain needs 64 cycles, so the next row overwrites
       unsent sums.
     - high
     - A forward row lasts max(G·ceil(N/4), 64) cycles.
     - ``keys`` (N = 1, 4, 5, 60, 61, 64, 197, 1,023, 1,024; 1 and 128 rows);
       ``width`` at the bound of width 8 (W1)
   * - R2
     - The matrix engine withholds credits mid-row. Beats of a row checked
       only at row issue overflow the FIFO; slices with their own key loop
       send 64 dS beats whatever the credits do.
     - high
     - Slices follow slot strobes. Keys are issued in groups of 16 and a group
       waits while the beats issued and not sent would fill the FIFO.
     - ``credits``; ``workload`` for full rate
   * - R3
     - A toggle-synchronized BIST start restarts after a core or TAP reset
       alone, and a start during a pass switches collars under traffic.
     - high
     - Level request in a TAP register, edge detected in clk; requests wait
       for an idle load path; ld_ready low while BIST runs.
     - ``bist``
   * - R4
     - An 8-row pass at width 16 cannot reach 1,032 cycles a row with the fill
       included.
     - medium
     - The throughput figure is the steady-state interval between rows.
     - ``workload`` (FIGURE fwd_row_cycles, bwd_row_cycles: 2,048 and 4,096
       at width 8)
   * - R5
     - The last Q beat at t is written at t+2 and t+3, while a pass command at
       t+1 reads the same single-port macro.
     - medium
     - The pass command is a load beat, and a pass starts only with the load
       path empty.
     - ``special`` (last Q beat and pass command in consecutive cycles)
   * - R6
     - E5M2 infinity in dO or E4M3 NaN decoded as numbers hide overflow.
     - medium
     - Lanes decode NaN and infinity into flags that travel with the sums.
     - ``special`` (NaN and infinity in Q, K and V, and at every dO element)
   * - R7
     - A credit counter reset to D after a core reset alone lets the engine
       send 2D beats; reset to 0 with an idle link it never gets credits.
     - medium
     - rst_n resets both ends; counter resets to zero; credits are returned
       after reset.
     - ``resets``
   * - R8
     - With 80 ps used inside a slice, the top keeps 20 ps of the 100 ps skew,
       less than derate alone takes on its branches.
     - medium
     - 60 ps planned in the slice and 40 ps for the top's tree.
     - skew script on flat timing (``make flat-timing``): 28.3 ps in each
       slice, 41.8 ps engine-wide at SS (commit 68dd85f)
   * - R9
     - About 6,000 scan flops leave an impossible area for the other cells in
       a 120 by 240 um slice at 52%.
     - medium
     - Slice sized at about 4,600 um² of cells; outline reset from the first
       synthesis.
     - first synthesis and placement run records in runs/
   * - R10
     - Link registers 300 to 440 um from the clock root miss the 320 ps left
       if insertion is charged to the port budget.
     - medium
     - Budgets count from the mean arrival; port registers within 30 ps of it.
     - sign-off clocks and slack checks (slice: pass in its whole run,
       runs/17); port registers within 3.1 ps (slice) and 9.9 ps (engine) of
       the mean arrival (tree reports, commit 68dd85f)
   * - X1
     - The matrix engine leaves reset two cycles before the core and sends its
       first credits while the core still ignores them; they are never sent
       again.
     - high
     - New registered output me_open; the matrix engine returns credits only
       after sampling it high.
     - ``resets`` (partner released before and after the core, and credits
       sent before it sees me_open high)
   * - X2
     - After a BIST the request bit is still set, and a core reset alone
       makes the synchronizer see 0 then 1, a rising edge, and BIST restarts.
     - high
     - The request synchronizer and the edge detector reset to one.
     - ``bist`` (core reset alone with the request still set)
   * - X3
     - With TCK stopped, a synchronously reset TAP keeps random state at
       power-up, and a release synchronizer loses the first TCK edges.
     - medium
     - TAP state, instruction and request reset asynchronously by tap_trst_n.
     - ``bist`` (TAP reset with TCK stopped, then IDCODE at once and the
       request cleared)
   * - W1
     - R1 at width 8. Forward rows of 29 to 32 keys fill exactly the 64 cycles
       of the drain with slots, and 33 keys give the first longer row, while
       the ``keys`` run's 60, 61 and 64 no longer reach the bound. Group g is
       copied at cycle C+g and sum 8g+l leaves at C+1+8g+l, before the next
       copy at C+64+g or later.
     - none
     - No fault. The new bound gets its own counts.
     - ``width`` (N = 5, 29, 32, 33, six rows each: every row interval 64,
       64, 64 and 72 forward, 32, 128, 128 and 144 backward, results against
       the model)
   * - W2
     - R2 at width 8. A forward row's four beats leave about 160 cycles after
       its first group, so with 64-cycle rows three rows (12 beats) are
       reserved at once and a fourth still fits the 16-beat FIFO. Backward, a
       group of four slots and its beat take 64 cycles.
     - none
     - No fault. The room check counts beats, not cycles.
     - ``credits`` (16 beats against 16 credits, withholding in both modes);
       ``width`` (no stall at 64-cycle rows)
   * - W3
     - R4 at width 8. Rows of 1,024 keys take 2,048 and 4,096 cycles, twice
       the figures at 16. The fill that the specification stated was the
       width-16 value (1,089 cycles forward at 1,024 keys, 85 backward)
       against 2,113 and 119 to 121 measured.
     - low
     - The requirements scale the row interval with the width, and the locked
       limits hold 2,048 and 4,096. The specification now states the fill at
       width 8, with the slice's 46 cycles from strobe to dS and 26 from the
       last strobe to the first sum.
     - ``workload`` (FIGURE 2048 and 4096); ``width`` (first beat of five
       passes within the stated ranges)
   * - W4
     - R5 at width 8. With 64-bit groups the pass's first two reads both go
       to Q0 at address 2·row, the word that the last Q beat writes into both
       Q macros two cycles after it is taken (and 2·row+1 a cycle later).
     - none
     - No fault. The pass still waits for the empty load path, which does not
       depend on the width.
     - ``special`` (last Q and last dO beat each followed at once by the pass
       command)
   * - W5
     - Memory read pattern at width 8. A K or V macro is read for the even
       group only, and the odd group comes from the collar's read register,
       which loads only in the cycle after a read. A read of that macro
       between the two groups, or the wrong half, would corrupt every odd
       group. The next read of macro m is group 2m of the next slot, G cycles
       later. Forward K reads and the weight follower's V reads, 18 cycles
       behind, use different macros, and backward reads K and V in turn. The
       Q store reads one macro a cycle and never meets a write.
     - none
     - No fault and no bank conflict.
     - ``golden`` and ``random-1`` to ``random-3`` (every element random,
       results bit for bit); ``special`` (a NaN V element in each of the eight
       lanes, in even and odd groups)
   * - W6
     - Pipeline constants at width 8: P_READY 21, DP_READY 23, GRAD_START 24
       (the gain, three cycles behind the slot's p, and the held dP meet) and
       DP_HOLD_DEPTH 1, since the next dP comes 16 cycles later. The score
       tree stays one stage (eight lanes to four rows, six with the
       accumulator), and the dS multiply takes 16 cycles at two bits a cycle,
       ending as the next slot starts.
     - none
     - No fault.
     - backward passes of ``keys``, ``random-1`` to ``random-3`` and ``width``
       (every dS against the model)
   * - W7
     - Sizes at width 8. The slice synthesizes to 27,673 cells with 9,450
       registers, against the plan's 6,000 flops, and the top to 20,898 cells
       against 16,000. The plan's w = 2h − 2c gives a 72 um east column, but a
       slice die is 1.08 um wider than half its height, which leaves 68 um.
     - low
     - The specification plans 5,650 um² of slice cells and takes the top's
       measured count as its size. The outlines (129.60 by 257.04 um and
       626.4 by 313.2 um) still need the floorplan runs at width 8.
     - first synthesis record (runs/00); ``make check-floorplan`` after the
       floorplan runs at width 8
   * - W8
     - The interface still gave slots of 4 and 8 cycles and the query group
       in the low 128 bits of ``rb_data``, so a slice test written from it
       would drive 16 elements a cycle where the slice takes 8.
     - medium
     - The interface and the specification are restated at width 8.
     - ``width`` (row intervals from the stated slot lengths)

Review of release 1.1
---------------------

Release 1.1's build was reviewed before release 1.2's work began. The rows
name each finding, the change made for it and the run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Ref
     - Finding
     - Severity
     - Fix
     - Covered by
   * - V1
     - The README's targets table did not mark the figures that rest on the
       memory's typical-only timing view as estimates: setup and hold on the
       memory paths, power and static drop.
     - low
     - The Status text names those figures as estimates, the power and drop
       rows say "(estimate)", and the memory margin of the recovery is
       stated as an estimate in the specification (Timing budgets, Recovery
       guard band and memory margin) and in the README.
     - README targets table and release 1.2 section
   * - V2
     - The release 1.1 record left two changes untraced: the slice's SLVT
       share rose from 6.9% to 11.5% when the spare cells came in, and the
       engine's shift slack fell from 664.7 to 404.9 ps.
     - low
     - Both traced in the release 1.2 baseline record. The SLVT rise is made
       by the repair after global routing, which rebuilt fewer cones in 1.1
       and so gave back fewer SLVT cells; it is not caused by the spares. The
       shift figure is not a shift path but the 1 ns crossing from
       ``u_bist_ctrl.busy`` to the TAP's synchronizer, whose wire took
       delay cells as repeaters in 1.1.
     - run record 26 (Two traces), from ``scripts/cell_masters.tcl`` on each
       stage of both builds
   * - V3
     - The slice's ECO stage (``flow/attn_slice/eco.tcl``) had never run and
       read no libraries.
     - medium
     - It is now each level's recovery stage on the routed database, run in
       every build, with its own procedures (``flow/recovery.tcl``) for Vt
       and drive recovery above the guard band and design-rule repair before
       its last routing.
     - run record 27 (every build since commit 2cea42d);
       ``build/NAME/reports/eco_timing.txt``
