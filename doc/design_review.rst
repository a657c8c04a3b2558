Penobscot-TSI design review
===========================

The plan was reviewed before design work against the requirements alone.
Every finding below was shown with a concrete failing case, and the plan was
corrected before the specification was written. Rows R1 to R11 are the
findings of that review. Rows R12 to R16 are further cases in the plan that
the specification fixes. R17 was found by the reference model. A run named ``+test=...`` is a run of
the self-checking testbench with that plusarg.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A query that ends on a tie in below, or has k >= N, takes its last
       indices from a below region. That region grows down from entry 1,023,
       so a drain that starts at the committed top reads stale entries and
       never reaches the tied ones (42 of 200 modelled random queries).
     - serious
     - The last decision names each slice's final region (set, start, count,
       direction). The slice drains it after its committed regions, and the
       end of the query clears both committed tops.
     - ``+test=ties``, ``+test=corner_k``
   * - R2
     - A query accepted one cycle after its predecessor waits for the whole
       drain, and a third register stage can hold a third query, which gives
       1,392 to 2,200 cycles. Without backpressure the next vector also
       overwrites the one still being scored.
     - serious
     - ``query_ready`` is high only when no accepted query waits and the
       running query has finished its score pass. The slice keeps the vector
       until the next SAMPLE. The cycle budget counts the wait.
     - ``+test=back_to_back``, ``+test=workload``
   * - R3
     - With k above N no bucket holds the k-th score, so an empty bucket is
       refined forever. N = 0 has no outcome, and samples of unwritten tokens
       read unknown data.
     - serious
     - With k >= N every bucket is committed after the score pass. T = 0
       returns one empty beat. Samples come only from valid tokens. Refine
       pivots always narrow the range, so a query runs at most 11 passes.
     - ``+test=corner_k``, pass count checked in every run
   * - R4
     - ``query_ready`` comes from a flop, so a reset that arrives just before
       an edge lets a query complete its handshake while the input register
       resets, and the query is lost. The slices also leave reset later than
       the top.
     - serious
     - Ready and valid outputs are forced low by the raw reset, and stay low
       after release until the reset has reached every slice.
     - ``+test=reset_core``
   * - R5
     - After an APB reset alone and two writes of VALID_TOKENS, the toggles
       of the crossing match again, so the core keeps the reset value of N
       while APB reads 3,000. A core reset can also tear a status read.
     - serious
     - Either reset resets both ends of every crossing. After release the APB
       side sends every register again and ``query_ready`` waits for it. APB
       accesses to core-side values during a core reset end with
       ``apb_pslverr``.
     - ``+test=reset_core``, ``+test=reset_apb``
   * - R6
     - About 1,040 wires cross the middle of a 35 um strip, which has 957
       usable tracks before cell wiring, clock and power.
     - serious
     - The result bus is 48 bits with counts first. The decision logic and the
       drain arbiter sit in the middle of the strip, which is at least 50 um
       tall.
     - trial placement and global route of the indexer, with its congestion
       map
   * - R7
     - Drain reads were left out of the bank rule, so a drain read and a pass
       write could meet on one candidate bank.
     - minor
     - Each bank serves one access a cycle, the drain first, then pass reads,
       then pass writes.
     - bank assertion of the slice in every run, stall count of
       ``+test=workload``
   * - R8
     - The above and below pointers of the score pass meet on one bank, so
       the pass stalls to 330 to 370 cycles. Refine passes average about six,
       not three.
     - minor
     - Below takes a filler for each between entry, so the destination takes
       one write per bank each cycle and the score pass never stalls. The
       budget counts six refine passes.
     - ``+test=workload``
   * - R9
     - Choosing ``LANES`` nearest 24,000 cells can give three lanes, which do
       not divide the row of four banks.
     - minor
     - The nearest-size rule stands. The slice works with 2, 3 and 4 lanes,
       and three lanes walk the banks in rotation.
     - trial synthesis at 2, 3 and 4 lanes, testbench at the chosen count
   * - R10
     - The 2 % IR share of the top depends on feed points that the plan did
       not give.
     - minor
     - Each rail has a 16 um pad on M9 at every 50 um. The 1 % and 2 % split is
       checked after the first slice IR run.
     - IR sign-off at both levels
   * - R11
     - Flops behind a clock gate never take their reset, because the gate's
       enable resets to closed.
     - minor
     - Every clock gate is open during its domain's reset, and its test
       enable is ``scan_en``.
     - four-state simulation, no unknown control output after reset
   * - R12
     - ``core_rst_n`` falls just before the edge on which a key pair is
       written. The raw reset reaches the write enable and the address of a
       key bank at different times within the setup window, so a wrong row
       can be written.
     - serious
     - Both assertion and release are synchronized, and the raw reset only
       forces the ready and valid outputs low.
     - ``+test=reset_core``, key banks read back after the reset
   * - R13
     - The moment at which a query takes N was open. If N changes between the
       SAMPLE and SCORE commands of one query, T comes from one value and the
       scored tokens from the other, and a query with k >= N can wait forever
       for indices that were never scored.
     - serious
     - N is taken at the query's handshake and kept for all its passes. An APB
       write of N ends only after the core has acknowledged it.
     - ``+test=key_order``
   * - R14
     - With VALID_TOKENS = 9,000 and k = 9,000, T is 9,000 but only 8,192
       tokens exist, so the last beat is never sent.
     - serious
     - A write of a value above 8,192 ends with ``apb_pslverr`` and leaves the
       register unchanged.
     - ``+test=apb_regs``
   * - R15
     - A core reset while pairs are held in the key FIFO drops them, and
       nothing says which keys the next query sees.
     - minor
     - The specification states that pairs not yet written are discarded, at
       most 5 (four in the FIFO and one in the broadcast register), and that the
       key banks keep their contents.
     - ``+test=reset_core``
   * - R16
     - A key pair accepted in the same cycle as a query handshake could reach
       its slice before or after the SAMPLE, so the query's samples and
       scores could see different keys.
     - minor
     - The pair counts as written before the query. Both take the same path
       depth, so the pair reaches its slice no later than the SAMPLE.
     - ``+test=key_order``
   * - R17
     - With random sketches and k = 2,048 the score-pass window v_(r-2) to
       v_(r+2) of 128 samples misses the k-th score in 246 of 400 modelled
       queries. The first refine pass then reads up to 871 entries of one
       slice, or commits nothing until it ends. The sustained query took
       1,790 to 1,891 cycles in the workload run, against the limit of
       1,200.
     - serious
     - The window is 14 samples on each side of the rank, about three
       standard deviations of the sample rank. The workload run then gives
       908 cycles.
     - ``+test=workload`` (``FIGURE query_cycles``)

ECO revision
------------

The query time change of the ECO revision was reviewed in the same way, on its
specification (Penobscot-TSI interface, APB registers) and on the plan's
register map, before its patch was written. Rows E1 to E5 are its findings.
A run named ``sign-off`` is the whole sign-off run of the ECO configuration.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The next query is accepted once the running one has scored, so two
       queries overlap. A count per query, or one that starts at each
       handshake, charges the next query with the running query's drain. With
       ``index_ready`` held low and short queries, up to six queries are
       outstanding at the ports, and a 2-bit count of them wraps.
     - serious
     - One running count starts at the later of the query's handshake and the
       previous last beat, and one capture register takes it at each last
       beat. A 3-bit count of outstanding queries tells the two starts apart.
     - every run reads LAST_QUERY_CYCLES after each last beat,
       ``+test=back_to_back``, ``+test=backpressure``
   * - E2
     - The pool has no flop on ``apb_clk``. A decode of 0x01C behind the
       address register changes the refusal, the launch and the request hold
       gate's enable, which are the access state machine's own logic.
     - serious
     - 0x01C is folded onto the STATUS word ahead of the address register and
       marked in the write data and ``request_control``, which a read leaves
       unused. Both clock gates keep their enables, and the crossing keeps
       its qualified fields.
     - ``+test=apb_regs``, ``+test=query_time``, sign-off crossings, equiv and
       frozen
   * - E3
     - An edit of ``rtl/`` or ``tb/`` for the change alters the base's
       synthesis, so make no longer rebuilds the released base database.
     - serious
     - The change is a patch in ``eco/changes/query_cycles`` that make applies
       to copies of ``rtl/`` and ``tb/``. The specification's lock holds
       ``rtl/``.
     - ``signoff lock``, the release run's byte compare of ``final.def``
   * - E4
     - A 16-bit ripple increment of x1 spares spread over 340 um of the strip
       does not meet 889 ps at SS. The ID's read data and the counter's carry
       bits have cones of 15 to 23 leaves, which a mapper that lists every row
       of the truth table cannot take.
     - serious
     - Four nibbles step on carry bits registered a cycle ahead, so the
       longest carry chain is 4 bits, and the count stops at 0xFFFF with no
       compare of 16 bits on its path. The start, the clear and the capture
       are registered, with the core reset folded into the clear. The stage
       writes each cone from the cells' functions, with a limit of 64
       leaves.
     - the stage's patch timing report, sign-off slack
   * - E5
     - The saturation run needs a stall of over 65,535 cycles, which the
       bench's watchdog of 30,000 cycles stops. Two queries that end close
       together race the snapshot of a read.
     - minor
     - The watchdog is raised for the saturation run alone. The snapshot rule
       lets a read see either figure when a last beat falls within the
       access, and the bench accepts either.
     - ``+test=query_time``, every run's reads
