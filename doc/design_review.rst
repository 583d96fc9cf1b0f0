Design review
=============

The plan was reviewed against the requirements alone before any design work,
by working concrete cases through it, and the plan was changed for every fault
found. A second reading of the plan added the cases X1 to X3. Each row names
the failing case, its severity, the fix, and the testbench run or flow run that
covers it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Forward pass with N = 4, 16 or 49 keys: rows end every 4 to 52 cycles
       while the drain needs 64 cycles, so the next row overwrites unsent sums.
     - high
     - A forward row lasts max(G·ceil(N/4), 64) cycles.
     - ``keys`` (N = 1, 4, 5, 60, 61, 64, 197, 1,023, 1,024; 1 and 128 rows)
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
     - An 8-row pass cannot reach 1,032 cycles a row with the fill included.
     - medium
     - The throughput figure is the steady-state interval between rows.
     - ``workload`` (FIGURE fwd_row_cycles, bwd_row_cycles)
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
