Penobscot-TSI interface
=======================

The indexer has three streaming interfaces on ``core_clk`` and an APB3 slave on
its own clock. You send key sketches on ``key_`` and queries on ``query_``, and
the indexer returns the selected token indices on ``index_``. APB sets the
number of valid tokens, enables queries and reads status and counters.

.. list-table::
   :header-rows: 1
   :widths: 15 25 45 15

   * - Prefix
     - Direction
     - Payload
     - Clock
   * - ``query_``
     - in, valid and ready
     - query vector, k and a head tag
     - ``core_clk``
   * - ``key_``
     - in, valid and ready
     - two key sketches and a pair address
     - ``core_clk``
   * - ``index_``
     - out, valid and ready
     - up to eight 13-bit indices
     - ``core_clk``
   * - ``apb_``
     - APB3 slave
     - registers
     - ``apb_clk``

Indexer ports
-------------

.. list-table::
   :header-rows: 1
   :widths: 25 10 10 55

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - core clock, 889 ps
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously
   * - ``apb_clk``
     - in
     - 1
     - APB clock, 10 ns, asynchronous to ``core_clk``
   * - ``apb_rst_n``
     - in
     - 1
     - APB reset, active low, asserted asynchronously
   * - ``query_valid``
     - in
     - 1
     - a query is offered
   * - ``query_ready``
     - out
     - 1
     - the indexer accepts a query
   * - ``query_vector``
     - in
     - 128
     - 16 INT8 elements
   * - ``query_k``
     - in
     - 14
     - number of indices wanted, 0 to 16,383
   * - ``query_head``
     - in
     - 8
     - tag returned on ``index_head``
   * - ``key_valid``
     - in
     - 1
     - a key pair is offered
   * - ``key_ready``
     - out
     - 1
     - the indexer accepts a key pair
   * - ``key_data``
     - in
     - 128
     - two key sketches
   * - ``key_address``
     - in
     - 12
     - pair number p, holding tokens 2p and 2p + 1
   * - ``index_valid``
     - out
     - 1
     - a beat of indices is offered
   * - ``index_ready``
     - in
     - 1
     - the attention core takes the beat
   * - ``index_data``
     - out
     - 104
     - eight 13-bit indices
   * - ``index_count``
     - out
     - 4
     - number of indices in the beat, 0 to 8
   * - ``index_last``
     - out
     - 1
     - last beat of a query
   * - ``index_head``
     - out
     - 8
     - head tag of the query
   * - ``apb_paddr``
     - in
     - 12
     - byte address, bits [1:0] ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB3 control
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data
   * - ``apb_pready``
     - out
     - 1
     - end of the access
   * - ``apb_pslverr``
     - out
     - 1
     - the access was refused
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable and test mode, low in functional use
   * - ``scan_in``
     - in
     - 18
     - scan chain inputs
   * - ``scan_out``
     - out
     - 18
     - scan chain outputs

Every input is registered before any logic, except that ``index_ready``
enables the index output register directly, with the skid buffer behind that
register, and that in the ECO revision ``apb_paddr[11:2]`` passes the decode
of offset 0x01C on its way into the APB block's address register. Every output
comes from a flop, except that ``query_ready``, ``key_ready`` and
``index_valid`` also pass a gate with the raw reset of their domain.

Data formats
------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Format
   * - token t
     - slice t[12:10], offset t[9:0] within the slice
   * - key sketch
     - 64 bits, 16 INT4 elements, element i in bits [4i+3:4i], two's
       complement
   * - key pair p
     - token 2p in ``key_data[63:0]``, token 2p + 1 in ``key_data[127:64]``.
       ``key_address[11:9]`` is the slice.
   * - query vector
     - 128 bits, 16 INT8 elements, element i in bits [8i+7:8i], two's
       complement
   * - score
     - sum over i of key element i times query element i, signed, from
       -16,256 to 16,384
   * - index lane j
     - ``index_data[13j+12:13j]``, the token number t

Transfers
---------

A transfer takes place on a rising edge of ``core_clk`` at which valid and
ready are both high. Once valid is high, the sender holds it and the payload
stable until the transfer. The indexer holds ``index_valid`` and the whole
beat stable while ``index_ready`` is low.

Queries
~~~~~~~

``query_ready`` is high only when all of these hold:

* the core is out of reset, the reset has reached every slice and the
  configuration has been sent again from the APB side,
* CONTROL.query_enable is 1,
* no accepted query is waiting for its score pass,
* the running query, if there is one, has finished its score pass,
* the key FIFO holds no pair.

``query_ready`` is never high in two cycles running, because the handshake is
seen a cycle later, so a sender must hold ``query_valid`` until the transfer.
``key_ready`` is low from the third cycle in which ``query_valid`` is high and
every condition but the last holds, until the handshake, so that a steady key
stream cannot hold the query out. While the query waits for a running
query's score pass, ``key_ready`` follows the FIFO alone.

At most six queries are accepted and not finished: the running one, the next
one and up to four whose last beats wait in the index output. A query with
T = 0 waits as the next query like any other, and it has finished its score
pass once it runs. A query takes ``query_k``, ``query_head`` and the core's
copy of VALID_TOKENS (N) at its handshake and keeps them to its end. It returns
exactly T = min(k, N) indices.

Indices
~~~~~~~

Each beat carries ``index_count`` indices in lanes 0 to ``index_count`` - 1.
Higher lanes carry no meaning. A beat with indices has ``index_count`` from 1
to 8, and the beat that completes T has ``index_last`` set. When T = 0 the
query returns a single beat with ``index_count`` = 0 and ``index_last`` set.
Every beat carries the ``index_head`` of its query, and queries return their
beats in the order of their handshakes, never interleaved. Within a query the
order of the indices and the number of indices in each beat are free.

A query returns every valid token (t < N) whose score is above the k-th
highest score, and makes up T from tokens whose score equals it. The choice
among those is free. No index is returned twice.

Key writes
~~~~~~~~~~

Key pairs pass a FIFO of four pairs. ``key_ready`` is low while the FIFO is
full, and after a core reset until the reset has reached every slice and the
configuration has been sent again. Pairs are written to the key banks in the
order they were accepted, so the later of two writes to one pair wins.

A query sees exactly the pairs accepted up to and including the cycle of its
handshake. A pair accepted after the handshake is held in the FIFO until that
query's score pass has finished reading the key banks, and the next query
sees it. A pair is written to its two banks in one cycle, so it is never seen
half written.

The key banks have no reset. Their contents are unknown after power-up, so
you must write every pair that holds a valid token before the first query.

APB registers
-------------

The registers are 32 bits wide at word addresses. Reserved bits read as zero
and are ignored on write. The indexer exists in two revisions with one set of
ports. The base revision is release 1.3.2's layout. The ECO revision adds
LAST_QUERY_CYCLES in the metal and via layers of the top alone, and ID tells
the two apart.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x54534901 (base), 0x54534902 (ECO)
     - identification constant of the revision
   * - 0x004
     - CONTROL
     - RW
     - 0x00000001
     - bit 0 query_enable
   * - 0x008
     - VALID_TOKENS
     - RW
     - 8192
     - bits [13:0] N, the number of valid tokens
   * - 0x00C
     - STATUS
     - RO
     - none
     - bit 0 core_ready (core out of reset and configured), bit 1
       query_active (a query is accepted and not finished), bit 2
       key_fifo_empty
   * - 0x010
     - QUERY_COUNT
     - RO
     - 0
     - queries whose last beat has been sent
   * - 0x014
     - PASS_COUNT
     - RO
     - 0
     - select passes (score and refine) run by the indexer
   * - 0x018
     - STALL_COUNT
     - RO
     - 0
     - sum over the slices of the cycles in which a slice's select unit or
       drain lost a candidate bank
   * - 0x01C
     - LAST_QUERY_CYCLES
     - RO
     - 0
     - ECO revision only. Bits [15:0] the time of the latest query whose
       last beat has been sent, in ``core_clk`` cycles, saturating at
       0xFFFF

The counters are 32 bits wide and wrap. PASS_COUNT counts a pass once for the
whole indexer, when its command goes to the slices, and a query with T = 0
runs no pass. The counters and LAST_QUERY_CYCLES belong to the core domain. A
core reset clears them and an APB reset leaves them.

An access to an address above the last register (0x018 in the base revision,
0x01C in the ECO revision), or a write to a read-only register, ends
with ``apb_pslverr`` and has no effect. A write to VALID_TOKENS whose
``apb_pwdata``, taken as an unsigned number, is above 8,192 ends with
``apb_pslverr`` and leaves the register unchanged.

Reads of ID, CONTROL and VALID_TOKENS are served from the APB side. A read of
STATUS, a counter or LAST_QUERY_CYCLES asks the core for a snapshot, and
``apb_pready`` stays low until it comes back. The core takes the snapshot at
one rising edge of ``core_clk`` that lies after the ``apb_clk`` edge at which
the access phase (``apb_psel`` and ``apb_penable`` high) is first sampled, and
before the ``apb_clk`` edge at which ``apb_pready`` is first sampled high. An
event at or before the first of these edges is always seen in the value read,
and one at or after the second never is. An event between them may be seen or
not. A write to CONTROL or VALID_TOKENS ends only after the
core has acknowledged the new value. A query whose handshake comes after such
a write has ended uses the new value, and one whose handshake comes before the
write starts uses the old one. A handshake while the write is pending may use
either. ``apb_prdata`` carries meaning only where a read ends without
``apb_pslverr``, as APB3 has it: in the ECO revision its bits [1:0] may change in
the cycle after ``apb_paddr`` holds ID's offset, outside a read too.

Query time
~~~~~~~~~~

LAST_QUERY_CYCLES gives the time per query at the ports, so that software can
measure the sustained rate without a counter of its own. A query's time starts
at the later of two rising edges of ``core_clk``, the edge of its handshake at
the query port and the edge at which the previous query's last beat
(``index_last`` high) is taken at the index port. It ends at the edge at which
its own last beat is taken. The figure is the number of cycles between the
two edges, so a query whose last beat is taken 200 cycles after its handshake,
with no query ahead of it, reads 200.

Queries overlap in the indexer, since the next query is accepted once the
running one has finished its score pass. On the sustained workload each
query's time starts at its predecessor's last beat, and the figure is the time
per query. A query that arrives while nothing is outstanding starts at its
handshake, and its figure includes the whole latency.

The register takes the new figure at the second edge after the last beat is
taken, and keeps it until the next query's figure. This update is the event that
the snapshot rule of a read applies to. A read while a query runs
returns the figure of the query before it. A figure above 65,535 reads
0xFFFF. A query with T = 0 sends one beat with ``index_count`` = 0 and
``index_last`` set, and its figure counts to that beat like any other. A query
that a core reset cuts off leaves no figure, and the count starts again with
the first handshake after the reset.

Resets
------

Each reset input is asserted asynchronously and passes a synchronizer in its
own domain. Hold each reset for at least 16 ``core_clk``
and 4 ``apb_clk`` cycles with both clocks running. ``query_ready``,
``key_ready`` and ``index_valid`` fall as soon as ``core_rst_n`` is asserted,
so no port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Event
     - Outcome
   * - ``core_rst_n`` alone
     - Queries in flight are abandoned and their remaining beats are never
       sent. The key banks keep their contents. Pairs accepted but not yet
       written are discarded, at most 5 of them (four in the FIFO and one in
       the broadcast register). Rewrite the last five pairs you sent before
       the reset. The counters are cleared. APB accesses other than to ID end
       with ``apb_pslverr`` until the APB side has seen the release, and an
       access already waiting for the core when the reset arrives ends the
       same way and leaves the registers unchanged. An access other than to
       ID that starts three ``apb_clk`` cycles or more after ``core_rst_n``
       falls and ends no later than one cycle after it rises ends with
       ``apb_pslverr``, and so does one still waiting for the core three
       cycles after the fall. An access that starts four cycles or more after
       the rise is served. Between these, either outcome can occur.
   * - ``apb_rst_n`` alone
     - CONTROL and VALID_TOKENS return to their reset values and the APB side
       sends them to the core again. ``query_ready`` falls within three
       ``core_clk`` cycles of ``apb_rst_n`` falling and stays low until that
       refresh has landed. ``key_ready`` is not affected. Queries already
       accepted run to their end with the N they took. ``index_valid`` is not
       affected.
   * - first cycle after ``core_rst_n`` rises
     - ``query_ready`` and ``key_ready`` stay low until the release has passed
       the synchronizer (three ``core_clk`` edges), eight more cycles have let it
       reach every slice, and the APB side has sent CONTROL and VALID_TOKENS
       again (about 40 ``core_clk`` cycles in all with a 10 ns ``apb_clk``). A valid held by the sender waits and is
       accepted once ready rises.
   * - first cycle after ``apb_rst_n`` rises
     - The APB side stays in reset for two more ``apb_clk`` edges. An access
       that starts in that time is held with ``apb_pready`` low and is served
       when the reset ends. A write to CONTROL or VALID_TOKENS is sent after
       the refresh, so the written value is the one the core ends with. A
       read of STATUS is served after the refresh, so core_ready then reads 1
       unless the core is in reset.
   * - ``apb_clk`` stopped
     - ``apb_clk`` may stop while neither reset is asserted. The core keeps
       its copy of CONTROL and VALID_TOKENS, queries keep running, and APB
       accesses are answered again once the clock runs.

Shared resources
----------------

This table gives the outcome wherever two requests meet on one address or
resource.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - key write and query handshake in one cycle
     - The pair counts as written before the query, which sees it.
   * - key write after a query's handshake
     - The pair is held until that query's score pass has finished reading
       the key banks. That query does not see it and the next one does.
   * - two writes to one pair
     - The later accepted write wins.
   * - a query offered while another runs
     - Accepted once the running query has finished its score pass. Its
       indices follow the running query's last beat.
   * - several tokens with the k-th score
     - Any of them may be returned, as long as exactly T indices come back.
   * - k = 0 or N = 0
     - No pass runs. One beat with ``index_count`` = 0 and ``index_last``.
   * - k >= N > 0
     - All N valid tokens are returned after a single pass.
   * - VALID_TOKENS written while queries run
     - Each query keeps the N it took at its handshake.
   * - VALID_TOKENS written above 8,192
     - ``apb_pslverr``, register unchanged.
   * - query_enable cleared while queries run
     - Accepted queries run to their end. No query is accepted until it is
       set again.
   * - APB access to a core-side value during a core reset
     - ``apb_pslverr``, no effect. ID is still read normally.
   * - ``index_ready`` low
     - The beat stays on the port unchanged and the drain waits.
   * - drain read and pass access on one candidate bank
     - The drain read wins. The pass stalls and STALL_COUNT counts it.

Slice interface
---------------

The slice (``tsi_slice``, parameter ``LANES``, 2 to 4, default 4) talks only to
the top. Every slice input is registered on entry, except ``drain_ready``,
which loads the drain output register directly, and every output comes from a
flop.

.. list-table::
   :header-rows: 1
   :widths: 25 10 10 55

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - synchronous reset from the top's reset pipeline, active low
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 2
     - scan chain inputs
   * - ``scan_out``
     - out
     - 2
     - scan chain outputs
   * - ``key_write``
     - in
     - 1
     - write one pair in this cycle
   * - ``key_pair``
     - in
     - 9
     - pair within the slice
   * - ``broadcast_data``
     - in
     - 128
     - key data with ``key_write``, the query vector with SAMPLE
   * - ``command_valid``
     - in
     - 1
     - a command is present
   * - ``command_code``
     - in
     - 3
     - 1 SAMPLE, 2 SCORE, 3 DECIDE, 4 REFINE
   * - ``command_count``
     - in
     - 11
     - SAMPLE and SCORE: n_s of this slice. DECIDE: take count t_s.
   * - ``command_pivot_low``
     - in
     - 16
     - L for SCORE and REFINE
   * - ``command_pivot_high``
     - in
     - 16
     - H for SCORE and REFINE
   * - ``command_bucket``
     - in
     - 2
     - DECIDE: 0 above, 1 between, 2 below
   * - ``command_final``
     - in
     - 1
     - DECIDE: last decision of the query
   * - ``result_valid``
     - out
     - 1
     - a result beat is present
   * - ``result_kind``
     - out
     - 2
     - 0 SAMPLES, 1 COUNTS, 2 RANGE
   * - ``result_data``
     - out
     - 48
     - result beat
   * - ``drain_valid``
     - out
     - 1
     - a drain word is offered
   * - ``drain_mask``
     - out
     - 4
     - which of the four offsets are valid, gaps allowed
   * - ``drain_offset``
     - out
     - 40
     - offset j in bits [10j+9:10j]
   * - ``drain_ready``
     - in
     - 1
     - the top takes the drain word
   * - ``stall``
     - out
     - 1
     - the select unit or drain lost a candidate bank in this cycle

Commands reach all eight slices in the same cycle, and only ``command_count``
differs between slices. Fields that a command does not use are ignored, and so
is every command field while ``command_valid`` is low. A pair written in the
cycle of SCORE is seen by that score pass. The top sends SCORE no sooner than
three cycles after it takes the previous query's last drain word. The slice
takes pairs and commands from the second cycle in which ``core_rst_n`` is
high. A pair in the first cycle in which ``core_rst_n`` is low is still
written, and later ones are not. ``key_write`` never comes in the same cycle
as SAMPLE, because both use ``broadcast_data``, but it may come with any other
command.
The top never writes a pair into a slice whose key banks a sample or score
pass is reading.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Command
     - Action of the slice
   * - SAMPLE
     - Keeps ``broadcast_data`` as the query vector until the next SAMPLE and
       scores the tokens at offsets floor(j n_s / 16), j = 0 to 15. With
       n_s = 0 it reads no bank and sends 16 zero samples. It must not disturb
       a refine pass or drain still running.
   * - SCORE
     - Scores offsets 0 to n_s - 1 with the held vector and pivots L and H,
       and writes the candidate regions with set A as destination.
   * - DECIDE
     - Commits the buckets above ``command_bucket`` and discards those below.
       Without ``command_final`` the bucket is refined next. With it, the
       slice drains the first ``command_count`` valid entries of the bucket
       after its committed entries and then ends the query.
   * - REFINE
     - Reads the refined region, skipping fillers, into the select unit with
       pivots L and H.

After SAMPLE the slice sends six SAMPLES beats. After SCORE and REFINE it sends
one COUNTS beat and two RANGE beats. A group goes out on consecutive cycles and
never interleaves with another, and a pass result goes before samples that are
ready in the same cycle. The top never holds back the result bus.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Beat
     - ``result_data``
   * - SAMPLES b
     - samples 3b, 3b + 1 and 3b + 2 in [15:0], [31:16] and [47:32]. Beat 5
       holds sample 15 in [15:0] and zero above.
   * - COUNTS
     - above count [10:0], between count [21:11], below count [32:22] (fillers
       not counted), zero above
   * - RANGE 0
     - above minimum [15:0], above maximum [31:16], between minimum [47:32]
   * - RANGE 1
     - between maximum [15:0], below minimum [31:16], below maximum [47:32]

An empty bucket reports a minimum of 0x7FFF and a maximum of 0x8000. Scores
are two's complement.

A slice drains committed entries as soon as a DECIDE commits them, while
later passes run, and then the final region. A drain word carries up to four
offsets and stays unchanged until ``drain_ready`` takes it.

Pin order
---------

The attention core's pins are fixed, so the indexer's south edge follows its
bit order. Each list below gives one port bit per line in the order of the
pins along the edge. The placed pins are checked against these lists. The
order is frozen with the outline.

South edge, west to east
~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   index_valid
   index_ready
   index_last
   index_count[0]
   index_count[1]
   index_count[2]
   index_count[3]
   index_head[0]
   index_head[1]
   index_head[2]
   index_head[3]
   index_head[4]
   index_head[5]
   index_head[6]
   index_head[7]
   index_data[0]
   index_data[1]
   index_data[2]
   index_data[3]
   index_data[4]
   index_data[5]
   index_data[6]
   index_data[7]
   index_data[8]
   index_data[9]
   index_data[10]
   index_data[11]
   index_data[12]
   index_data[13]
   index_data[14]
   index_data[15]
   index_data[16]
   index_data[17]
   index_data[18]
   index_data[19]
   index_data[20]
   index_data[21]
   index_data[22]
   index_data[23]
   index_data[24]
   index_data[25]
   index_data[26]
   index_data[27]
   index_data[28]
   index_data[29]
   index_data[30]
   index_data[31]
   index_data[32]
   index_data[33]
   index_data[34]
   index_data[35]
   index_data[36]
   index_data[37]
   index_data[38]
   index_data[39]
   index_data[40]
   index_data[41]
   index_data[42]
   index_data[43]
   index_data[44]
   index_data[45]
   index_data[46]
   index_data[47]
   index_data[48]
   index_data[49]
   index_data[50]
   index_data[51]
   index_data[52]
   index_data[53]
   index_data[54]
   index_data[55]
   index_data[56]
   index_data[57]
   index_data[58]
   index_data[59]
   index_data[60]
   index_data[61]
   index_data[62]
   index_data[63]
   index_data[64]
   index_data[65]
   index_data[66]
   index_data[67]
   index_data[68]
   index_data[69]
   index_data[70]
   index_data[71]
   index_data[72]
   index_data[73]
   index_data[74]
   index_data[75]
   index_data[76]
   index_data[77]
   index_data[78]
   index_data[79]
   index_data[80]
   index_data[81]
   index_data[82]
   index_data[83]
   index_data[84]
   index_data[85]
   index_data[86]
   index_data[87]
   index_data[88]
   index_data[89]
   index_data[90]
   index_data[91]
   index_data[92]
   index_data[93]
   index_data[94]
   index_data[95]
   index_data[96]
   index_data[97]
   index_data[98]
   index_data[99]
   index_data[100]
   index_data[101]
   index_data[102]
   index_data[103]
   core_clk
   core_rst_n
   query_valid
   query_ready
   query_k[0]
   query_k[1]
   query_k[2]
   query_k[3]
   query_k[4]
   query_k[5]
   query_k[6]
   query_k[7]
   query_k[8]
   query_k[9]
   query_k[10]
   query_k[11]
   query_k[12]
   query_k[13]
   query_head[0]
   query_head[1]
   query_head[2]
   query_head[3]
   query_head[4]
   query_head[5]
   query_head[6]
   query_head[7]
   query_vector[0]
   query_vector[1]
   query_vector[2]
   query_vector[3]
   query_vector[4]
   query_vector[5]
   query_vector[6]
   query_vector[7]
   query_vector[8]
   query_vector[9]
   query_vector[10]
   query_vector[11]
   query_vector[12]
   query_vector[13]
   query_vector[14]
   query_vector[15]
   query_vector[16]
   query_vector[17]
   query_vector[18]
   query_vector[19]
   query_vector[20]
   query_vector[21]
   query_vector[22]
   query_vector[23]
   query_vector[24]
   query_vector[25]
   query_vector[26]
   query_vector[27]
   query_vector[28]
   query_vector[29]
   query_vector[30]
   query_vector[31]
   query_vector[32]
   query_vector[33]
   query_vector[34]
   query_vector[35]
   query_vector[36]
   query_vector[37]
   query_vector[38]
   query_vector[39]
   query_vector[40]
   query_vector[41]
   query_vector[42]
   query_vector[43]
   query_vector[44]
   query_vector[45]
   query_vector[46]
   query_vector[47]
   query_vector[48]
   query_vector[49]
   query_vector[50]
   query_vector[51]
   query_vector[52]
   query_vector[53]
   query_vector[54]
   query_vector[55]
   query_vector[56]
   query_vector[57]
   query_vector[58]
   query_vector[59]
   query_vector[60]
   query_vector[61]
   query_vector[62]
   query_vector[63]
   query_vector[64]
   query_vector[65]
   query_vector[66]
   query_vector[67]
   query_vector[68]
   query_vector[69]
   query_vector[70]
   query_vector[71]
   query_vector[72]
   query_vector[73]
   query_vector[74]
   query_vector[75]
   query_vector[76]
   query_vector[77]
   query_vector[78]
   query_vector[79]
   query_vector[80]
   query_vector[81]
   query_vector[82]
   query_vector[83]
   query_vector[84]
   query_vector[85]
   query_vector[86]
   query_vector[87]
   query_vector[88]
   query_vector[89]
   query_vector[90]
   query_vector[91]
   query_vector[92]
   query_vector[93]
   query_vector[94]
   query_vector[95]
   query_vector[96]
   query_vector[97]
   query_vector[98]
   query_vector[99]
   query_vector[100]
   query_vector[101]
   query_vector[102]
   query_vector[103]
   query_vector[104]
   query_vector[105]
   query_vector[106]
   query_vector[107]
   query_vector[108]
   query_vector[109]
   query_vector[110]
   query_vector[111]
   query_vector[112]
   query_vector[113]
   query_vector[114]
   query_vector[115]
   query_vector[116]
   query_vector[117]
   query_vector[118]
   query_vector[119]
   query_vector[120]
   query_vector[121]
   query_vector[122]
   query_vector[123]
   query_vector[124]
   query_vector[125]
   query_vector[126]
   query_vector[127]
   key_valid
   key_ready
   key_address[0]
   key_address[1]
   key_address[2]
   key_address[3]
   key_address[4]
   key_address[5]
   key_address[6]
   key_address[7]
   key_address[8]
   key_address[9]
   key_address[10]
   key_address[11]
   key_data[0]
   key_data[1]
   key_data[2]
   key_data[3]
   key_data[4]
   key_data[5]
   key_data[6]
   key_data[7]
   key_data[8]
   key_data[9]
   key_data[10]
   key_data[11]
   key_data[12]
   key_data[13]
   key_data[14]
   key_data[15]
   key_data[16]
   key_data[17]
   key_data[18]
   key_data[19]
   key_data[20]
   key_data[21]
   key_data[22]
   key_data[23]
   key_data[24]
   key_data[25]
   key_data[26]
   key_data[27]
   key_data[28]
   key_data[29]
   key_data[30]
   key_data[31]
   key_data[32]
   key_data[33]
   key_data[34]
   key_data[35]
   key_data[36]
   key_data[37]
   key_data[38]
   key_data[39]
   key_data[40]
   key_data[41]
   key_data[42]
   key_data[43]
   key_data[44]
   key_data[45]
   key_data[46]
   key_data[47]
   key_data[48]
   key_data[49]
   key_data[50]
   key_data[51]
   key_data[52]
   key_data[53]
   key_data[54]
   key_data[55]
   key_data[56]
   key_data[57]
   key_data[58]
   key_data[59]
   key_data[60]
   key_data[61]
   key_data[62]
   key_data[63]
   key_data[64]
   key_data[65]
   key_data[66]
   key_data[67]
   key_data[68]
   key_data[69]
   key_data[70]
   key_data[71]
   key_data[72]
   key_data[73]
   key_data[74]
   key_data[75]
   key_data[76]
   key_data[77]
   key_data[78]
   key_data[79]
   key_data[80]
   key_data[81]
   key_data[82]
   key_data[83]
   key_data[84]
   key_data[85]
   key_data[86]
   key_data[87]
   key_data[88]
   key_data[89]
   key_data[90]
   key_data[91]
   key_data[92]
   key_data[93]
   key_data[94]
   key_data[95]
   key_data[96]
   key_data[97]
   key_data[98]
   key_data[99]
   key_data[100]
   key_data[101]
   key_data[102]
   key_data[103]
   key_data[104]
   key_data[105]
   key_data[106]
   key_data[107]
   key_data[108]
   key_data[109]
   key_data[110]
   key_data[111]
   key_data[112]
   key_data[113]
   key_data[114]
   key_data[115]
   key_data[116]
   key_data[117]
   key_data[118]
   key_data[119]
   key_data[120]
   key_data[121]
   key_data[122]
   key_data[123]
   key_data[124]
   key_data[125]
   key_data[126]
   key_data[127]

West edge, south to north
~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   apb_paddr[0]
   apb_paddr[1]
   apb_paddr[2]
   apb_paddr[3]
   apb_paddr[4]
   apb_paddr[5]
   apb_paddr[6]
   apb_paddr[7]
   apb_paddr[8]
   apb_paddr[9]
   apb_paddr[10]
   apb_paddr[11]
   apb_psel
   apb_penable
   apb_pwrite
   apb_pwdata[0]
   apb_pwdata[1]
   apb_pwdata[2]
   apb_pwdata[3]
   apb_pwdata[4]
   apb_pwdata[5]
   apb_pwdata[6]
   apb_pwdata[7]
   apb_pwdata[8]
   apb_pwdata[9]
   apb_pwdata[10]
   apb_pwdata[11]
   apb_pwdata[12]
   apb_pwdata[13]
   apb_pwdata[14]
   apb_pwdata[15]
   apb_pwdata[16]
   apb_pwdata[17]
   apb_pwdata[18]
   apb_pwdata[19]
   apb_pwdata[20]
   apb_pwdata[21]
   apb_pwdata[22]
   apb_pwdata[23]
   apb_pwdata[24]
   apb_pwdata[25]
   apb_pwdata[26]
   apb_pwdata[27]
   apb_pwdata[28]
   apb_pwdata[29]
   apb_pwdata[30]
   apb_pwdata[31]
   apb_prdata[0]
   apb_prdata[1]
   apb_prdata[2]
   apb_prdata[3]
   apb_prdata[4]
   apb_prdata[5]
   apb_prdata[6]
   apb_prdata[7]
   apb_prdata[8]
   apb_prdata[9]
   apb_prdata[10]
   apb_prdata[11]
   apb_prdata[12]
   apb_prdata[13]
   apb_prdata[14]
   apb_prdata[15]
   apb_prdata[16]
   apb_prdata[17]
   apb_prdata[18]
   apb_prdata[19]
   apb_prdata[20]
   apb_prdata[21]
   apb_prdata[22]
   apb_prdata[23]
   apb_prdata[24]
   apb_prdata[25]
   apb_prdata[26]
   apb_prdata[27]
   apb_prdata[28]
   apb_prdata[29]
   apb_prdata[30]
   apb_prdata[31]
   apb_pready
   apb_pslverr
   apb_clk
   apb_rst_n
   scan_en
   test_mode
   scan_in[0]
   scan_in[1]
   scan_in[2]
   scan_in[3]
   scan_in[4]
   scan_in[5]
   scan_in[6]
   scan_in[7]
   scan_in[8]
   scan_in[9]
   scan_in[10]
   scan_in[11]
   scan_in[12]
   scan_in[13]
   scan_in[14]
   scan_in[15]
   scan_in[16]
   scan_in[17]
   scan_out[0]
   scan_out[1]
   scan_out[2]
   scan_out[3]
   scan_out[4]
   scan_out[5]
   scan_out[6]
   scan_out[7]
   scan_out[8]
   scan_out[9]
   scan_out[10]
   scan_out[11]
   scan_out[12]
   scan_out[13]
   scan_out[14]
   scan_out[15]
   scan_out[16]
   scan_out[17]

Slice south edge, west to east
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every slice pin is on the slice's south edge on M5. Inputs come first from the
west and outputs follow.

.. code-block:: text

   key_write
   key_pair[0]
   key_pair[1]
   key_pair[2]
   key_pair[3]
   key_pair[4]
   key_pair[5]
   key_pair[6]
   key_pair[7]
   key_pair[8]
   broadcast_data[0]
   broadcast_data[1]
   broadcast_data[2]
   broadcast_data[3]
   broadcast_data[4]
   broadcast_data[5]
   broadcast_data[6]
   broadcast_data[7]
   broadcast_data[8]
   broadcast_data[9]
   broadcast_data[10]
   broadcast_data[11]
   broadcast_data[12]
   broadcast_data[13]
   broadcast_data[14]
   broadcast_data[15]
   broadcast_data[16]
   broadcast_data[17]
   broadcast_data[18]
   broadcast_data[19]
   broadcast_data[20]
   broadcast_data[21]
   broadcast_data[22]
   broadcast_data[23]
   broadcast_data[24]
   broadcast_data[25]
   broadcast_data[26]
   broadcast_data[27]
   broadcast_data[28]
   broadcast_data[29]
   broadcast_data[30]
   broadcast_data[31]
   broadcast_data[32]
   broadcast_data[33]
   broadcast_data[34]
   broadcast_data[35]
   broadcast_data[36]
   broadcast_data[37]
   broadcast_data[38]
   broadcast_data[39]
   broadcast_data[40]
   broadcast_data[41]
   broadcast_data[42]
   broadcast_data[43]
   broadcast_data[44]
   broadcast_data[45]
   broadcast_data[46]
   broadcast_data[47]
   broadcast_data[48]
   broadcast_data[49]
   broadcast_data[50]
   broadcast_data[51]
   broadcast_data[52]
   broadcast_data[53]
   broadcast_data[54]
   broadcast_data[55]
   broadcast_data[56]
   broadcast_data[57]
   broadcast_data[58]
   broadcast_data[59]
   broadcast_data[60]
   broadcast_data[61]
   broadcast_data[62]
   broadcast_data[63]
   broadcast_data[64]
   broadcast_data[65]
   broadcast_data[66]
   broadcast_data[67]
   broadcast_data[68]
   broadcast_data[69]
   broadcast_data[70]
   broadcast_data[71]
   broadcast_data[72]
   broadcast_data[73]
   broadcast_data[74]
   broadcast_data[75]
   broadcast_data[76]
   broadcast_data[77]
   broadcast_data[78]
   broadcast_data[79]
   broadcast_data[80]
   broadcast_data[81]
   broadcast_data[82]
   broadcast_data[83]
   broadcast_data[84]
   broadcast_data[85]
   broadcast_data[86]
   broadcast_data[87]
   broadcast_data[88]
   broadcast_data[89]
   broadcast_data[90]
   broadcast_data[91]
   broadcast_data[92]
   broadcast_data[93]
   broadcast_data[94]
   broadcast_data[95]
   broadcast_data[96]
   broadcast_data[97]
   broadcast_data[98]
   broadcast_data[99]
   broadcast_data[100]
   broadcast_data[101]
   broadcast_data[102]
   broadcast_data[103]
   broadcast_data[104]
   broadcast_data[105]
   broadcast_data[106]
   broadcast_data[107]
   broadcast_data[108]
   broadcast_data[109]
   broadcast_data[110]
   broadcast_data[111]
   broadcast_data[112]
   broadcast_data[113]
   broadcast_data[114]
   broadcast_data[115]
   broadcast_data[116]
   broadcast_data[117]
   broadcast_data[118]
   broadcast_data[119]
   broadcast_data[120]
   broadcast_data[121]
   broadcast_data[122]
   broadcast_data[123]
   broadcast_data[124]
   broadcast_data[125]
   broadcast_data[126]
   broadcast_data[127]
   command_valid
   command_code[0]
   command_code[1]
   command_code[2]
   command_count[0]
   command_count[1]
   command_count[2]
   command_count[3]
   command_count[4]
   command_count[5]
   command_count[6]
   command_count[7]
   command_count[8]
   command_count[9]
   command_count[10]
   command_pivot_low[0]
   command_pivot_low[1]
   command_pivot_low[2]
   command_pivot_low[3]
   command_pivot_low[4]
   command_pivot_low[5]
   command_pivot_low[6]
   command_pivot_low[7]
   command_pivot_low[8]
   command_pivot_low[9]
   command_pivot_low[10]
   command_pivot_low[11]
   command_pivot_low[12]
   command_pivot_low[13]
   command_pivot_low[14]
   command_pivot_low[15]
   command_pivot_high[0]
   command_pivot_high[1]
   command_pivot_high[2]
   command_pivot_high[3]
   command_pivot_high[4]
   command_pivot_high[5]
   command_pivot_high[6]
   command_pivot_high[7]
   command_pivot_high[8]
   command_pivot_high[9]
   command_pivot_high[10]
   command_pivot_high[11]
   command_pivot_high[12]
   command_pivot_high[13]
   command_pivot_high[14]
   command_pivot_high[15]
   command_bucket[0]
   command_bucket[1]
   command_final
   drain_ready
   core_clk
   core_rst_n
   scan_en
   scan_in[0]
   scan_in[1]
   result_valid
   result_kind[0]
   result_kind[1]
   result_data[0]
   result_data[1]
   result_data[2]
   result_data[3]
   result_data[4]
   result_data[5]
   result_data[6]
   result_data[7]
   result_data[8]
   result_data[9]
   result_data[10]
   result_data[11]
   result_data[12]
   result_data[13]
   result_data[14]
   result_data[15]
   result_data[16]
   result_data[17]
   result_data[18]
   result_data[19]
   result_data[20]
   result_data[21]
   result_data[22]
   result_data[23]
   result_data[24]
   result_data[25]
   result_data[26]
   result_data[27]
   result_data[28]
   result_data[29]
   result_data[30]
   result_data[31]
   result_data[32]
   result_data[33]
   result_data[34]
   result_data[35]
   result_data[36]
   result_data[37]
   result_data[38]
   result_data[39]
   result_data[40]
   result_data[41]
   result_data[42]
   result_data[43]
   result_data[44]
   result_data[45]
   result_data[46]
   result_data[47]
   drain_valid
   drain_mask[0]
   drain_mask[1]
   drain_mask[2]
   drain_mask[3]
   drain_offset[0]
   drain_offset[1]
   drain_offset[2]
   drain_offset[3]
   drain_offset[4]
   drain_offset[5]
   drain_offset[6]
   drain_offset[7]
   drain_offset[8]
   drain_offset[9]
   drain_offset[10]
   drain_offset[11]
   drain_offset[12]
   drain_offset[13]
   drain_offset[14]
   drain_offset[15]
   drain_offset[16]
   drain_offset[17]
   drain_offset[18]
   drain_offset[19]
   drain_offset[20]
   drain_offset[21]
   drain_offset[22]
   drain_offset[23]
   drain_offset[24]
   drain_offset[25]
   drain_offset[26]
   drain_offset[27]
   drain_offset[28]
   drain_offset[29]
   drain_offset[30]
   drain_offset[31]
   drain_offset[32]
   drain_offset[33]
   drain_offset[34]
   drain_offset[35]
   drain_offset[36]
   drain_offset[37]
   drain_offset[38]
   drain_offset[39]
   stall
   scan_out[0]
   scan_out[1]
