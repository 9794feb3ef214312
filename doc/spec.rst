Quinault-SQP specification
==========================

Quinault-SQP is the send-queue capsule packer of the storage initiator NIC. It
turns NVMe submission entries into NVMe-oF command capsules for the RDMA
transport, at one 64-byte output beat per cycle and 1.0 GHz in ASAP7. The NIC
carries two instances, one per 400 Gb/s port, and the block is hardened once
as one flat level (``quinault_sqp``). What the block does at its ports is
specified in the Quinault-SQP interface document, and the review of this plan
is kept in the Quinault-SQP design review.

Design and data flow
--------------------

An entry arrives on the west edge, one 64-byte beat on ``cmd_*``. Ingress
decodes it, writes it into a free entry slot and appends the slot to its queue
pair's list. In the same cycle it sends the queue pair's context word and
region row to their macros. Two cycles later it knows the threshold and can
match the entry's descriptor against the four regions, and a keyed command
with its descriptor in the entry is then ready at once.

An inline command has its elements handed to the fetch engine, which splits
them into requests of at most four aligned 64-byte beats and gives each one a
tag. The requests leave on the south-west corner. Completions come back on the
south edge, out of order by tag, and each beat lands in its tag's row of
the reorder buffer (tag *t* owns rows 4\ *t* to 4\ *t* + 3). A host scatter
list is read the same way, and the walker copies it from the reorder buffer
into the descriptor ring before handing its elements on, or before matching
them against the regions if the command is keyed.

The ordering unit keeps the slots of each queue pair in acceptance order and
releases the head of a queue pair once it is ready. One release engine streams
one command at a time: the header from its slot, then the reorder rows of its
tags (or its keyed descriptors from the ring). The byte packer rotates and
merges those rows into 64-byte beats, which leave on the east edge through a
small output FIFO. The batcher counts work requests per queue pair and rings
the doorbell, also on the east edge. Configuration packets wait at ingress
until the block is idle, and their responses take the same output path.

::

  cmd_* --> ingress --> entry slots -------------------+
              |  |                                     v
              |  +--> region match <--+         ordering unit --> byte packer --> cap_*
              v                       |           ^        |
            walker -------------------+           |        +--> batcher --> db_*
              |  ^                                |
              |  +-- ring <-- copy engine <--+    |
              v                              |    |
            fetch --> rdreq_*           reorder buffer <-- completion intake <-- cpl_*

Sizes
-----

The sizes follow from the full-rate case, a stream of 512-byte inline writes in
64-byte-aligned buffers with the descriptor in the entry, at a host latency
*L* of 128 cycles. Such a capsule is nine beats (header and eight data beats),
and one must leave each nine cycles. Its buffer takes two tags of four
beats each.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Size
     - Value
     - Derivation
   * - Tags (``NUM_TAGS``)
     - 32
     - Each tag turns around in *L* + 16 = 144 cycles (section Tag
       turnaround). Two tags every nine cycles need 2 x 144 / 9 = 32.
   * - Reorder rows
     - 128
     - Four rows of 64 bytes for each tag, because a request covers at most
       four aligned beats. 128 rows of 512 bits are the 8 KiB of the eight
       128 x 64 macros.
   * - Slots
     - 20
     - A slot is held from acceptance to release, *L* + 14 = 142 cycles in
       the full-rate case, and 142 / 9 = 15.8 slots are busy. That is one
       slot for two tags (``NUM_TAGS``/2 = 16), and four more let commands
       wait for tags in order. Hence ``NUM_SLOTS`` = ``NUM_TAGS``/2 + 4.
   * - Output credits
     - 6
     - A beat issued in cycle *c* reaches the output registers at the end of
       *c* + 2, can be taken in *c* + 3, and its credit is back for issue in
       *c* + 4. Four credits keep one beat per cycle. Two more cover a stage
       that timing closure may add on the credit return.
   * - Ring entries
     - 256
     - Sixteen full host lists of 16 descriptors. Inline lists of two
       elements hold about 32 entries at full rate, and keyed lists, which
       the ring port limits to one element every four cycles, fewer than 60
       at *L* = 128.

Units
-----

Every unit is one module, and the SRAMs, clock gates and the reset
synchroniser are instantiated only inside their wrappers.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Module
     - Job
   * - ``sqp_reset_sync``
     - Two-flop synchroniser of ``rst_n``, bypassed by ``test_mode``. Its
       output is the active-high synchronous reset of the block.
   * - ``sqp_clock_gate``
     - Wrapper of ``ICGx1_ASAP7_75t_L`` with ``SE`` on ``scan_en``, used for
       the root gates of the units
   * - ``sqp_sram_regfile_128x64``, ``sqp_sram_ring_256x64``,
       ``sqp_sram_ctx_128x64``, ``sqp_sram_region_64x256``
     - The only modules that instantiate macros
   * - ``sqp_cmd_in``
     - Two-entry input FIFO with a registered ``cmd_tready``, the ingress
       pipeline, and the hand-over of configuration packets once the block
       is idle
   * - ``sqp_cfg``
     - Applies a configuration packet (macros by read-modify-write, flops
       directly) and builds the response beat
   * - ``sqp_slots``
     - Twenty 512-bit entry registers, each behind a clock gate, the
       free list and the per-slot metadata. The unit that decides a command's
       outcome rewrites SGL1 and byte 1 in place, and the header is the
       slot as it stands.
   * - ``sqp_region``
     - Region row register, four 64-bit range compares, lowest index and key.
       One request a cycle, the walker before ingress.
   * - ``sqp_sgl``
     - List fetcher, copy engine (reorder rows through a 512-bit staging
       register into the ring) and walker (elements to fetch, or region match
       and keyed descriptors back into the ring)
   * - ``sqp_fetch``
     - Splitter, tag allocator (one tag a cycle, one command at a time), tag
       table with the link to each command's next data tag, and the
       ``rdreq`` output register with its skid entry
   * - ``sqp_cpl``
     - Completion input register, per-tag beat counters and outstanding bits,
       the reorder write in the next cycle, and the done and error bits
   * - ``sqp_rob``
     - The eight reorder macros. The write port belongs to ``sqp_cpl``, the
       read port to the ordering unit, or to the copy engine in a cycle that
       the ordering unit leaves free.
   * - ``sqp_order``
     - Per-queue-pair slot lists, the release engine and the output credits
   * - ``sqp_packer``
     - Row register, one-stage byte rotator, merge into the accumulator, and
       the byte enables
   * - ``sqp_capsule``
     - Output FIFO whose head is the ``cap_*`` register. ``cap_tready`` acts
       on the head in the same cycle.
   * - ``sqp_batcher``
     - Per-queue-pair counts, pending batches, idle ageing, the ``db_*``
       register with its skid entry, and the hold of a queue pair's release

Ingress pipeline
~~~~~~~~~~~~~~~~

A keyed command whose descriptor is in its entry runs through ingress in the
cycles below, and its capsule is taken in cycle 8, which is the
specification's limit. Any stage added on this path breaks it.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - 0
     - Entry handshake into the input FIFO
   * - 1
     - Decode, slot allocation and write, append to the queue-pair list.
       Context word 2\ *q* and region row *q* addressed at the macros. Element
       end *a* + *l*.
   * - 2
     - Macro outputs registered (threshold, 512-bit region row)
   * - 3
     - Classification (enable, direction, PRP, SGL type, inline or keyed by
       length against threshold, too long). Four 64-bit subtracts
       (*a* - base\ :sub:`r` and *a* + *l* - base\ :sub:`r`).
   * - 4
     - Limit compares, lowest index, key. Slot metadata and SGL1 written. The
       slot is ready (keyed, no data, or failed) or queued for the walker
       (inline, host list).
   * - 5
     - Release engine picks the slot (ready, head of its queue pair, not
       held) and issues the header item
   * - 6
     - Header beat from the slot into the packer's row register
   * - 7
     - Rotate and merge stage, header passes into the output register
   * - 8
     - Capsule handshake

An inline command continues from cycle 4 in the walker. We plan its first
request to be split and given a tag in cycle 6, with its ``rdreq``
handshake in cycle 7 at the earliest. A host list read is issued by the list
fetcher at the same point. The throughput figures below rest on this timing.

Release engine
~~~~~~~~~~~~~~

The candidates for release are the slots that are valid, ready and at the head
of their queue pair, and, for capsules, not held by the batcher. A
round-robin arbiter picks one of the 20 candidate bits. A slot is ready when
its command has no data, is keyed, or has a known error (a failed inline
command also needs its allocation stopped), or when it is inline with every
tag allocated and none outstanding. The one exception is the command that the
allocator is serving, which is also ready once it heads its queue pair and
holds all ``NUM_TAGS`` tags.

In a cycle in which the engine is idle, which includes the cycle after a
command's last item, it picks a candidate and issues its header item (or its
error report, or a waiting configuration response). The slot is freed and the
queue-pair list popped at that point, since the engine has copied the
metadata it needs. In the following cycles the engine issues the command's
row items, one per cycle. For each data tag in the chain it issues rows
4\ *t* + *r* in order, each only if ``done[t]`` is set in that cycle. A row
item carries its first byte (``addr[5:0]`` for the tag's first row, else 0)
and its byte count, the smaller of the bytes remaining and 64 minus the first
byte. The tag is freed at the issue of its last row, and the next tag is
``link[t]``. A keyed command with a host list issues ring reads instead, one
16-byte descriptor each.

The decision takes one cycle, and rows of one queue pair stream back to back.
The loop is the current tag, its ``done`` bit, the credit check, and the next
reorder address to the macros' ``raddr_in`` pins, while the next tag comes
from the link table in parallel.

Every item carries its kind (header, row, descriptor, error, response, abort
or bubble), queue pair, ``cap_tuser``, first byte, byte count and a last flag.
The engine tracks the packer's fill level. When the last row of a command
would complete a beat and leave a remainder, it issues one bubble after it, so
that no item ever produces two beats. It issues a beat-producing item only
while fewer than six beats are issued and not yet taken at ``cap_*``.

After an item is issued in cycle *c*, the reorder (or ring) address is at the
macro pins in *c*, the macro data, slot header or report beat reaches the row
register in *c* + 1, the rotate by (fill - first byte) mod 64 and the merge
happen in *c* + 2, and the beat can be taken in *c* + 3.

An error can meet a capsule that has started only for the exception command.
When the engine reaches a tag of that command whose error bit is set, it
issues the abort item and then the error report item. The command's remaining
tags are marked for discard and freed as their completions end. The allocator
stops serving a failed command as soon as its error is known.

Tag turnaround
~~~~~~~~~~~~~~

The turnaround of a tag is the time from its allocation to its next
allocation. For the second tag of a full-rate capsule, allocated in cycle
*A*, it runs as follows at *L* = 128.

.. list-table::
   :header-rows: 1
   :widths: 56 14 30

   * - Stage
     - Cycles
     - Cycles used
   * - Allocate, write the ``rdreq`` register
     - 1
     - *A*
   * - Host latency, handshake to first beat
     - 128
     - *A* + 1 to *A* + 128
   * - Four completion beats
     - 4
     - *A* + 129 to *A* + 132
   * - Completion register, reorder write, ``done`` set at its edge
     - 1
     - *A* + 133
   * - Slot ready from the ``done`` bits
     - 1
     - *A* + 134
   * - Release, header item
     - 1
     - *A* + 135
   * - Eight row items, tag freed at the eighth
     - 8
     - *A* + 136 to *A* + 143
   * - Total, next allocation in *A* + 144
     - 144
     -

That is 16 cycles besides the host latency, which matches the architecture's
144 cycles. There is no cycle to spare. The ready condition may count a beat
that is still in the completion register to win one cycle back.

The first tag of the capsule is allocated one cycle earlier and freed four
rows earlier, but that does not help. Once tags are short, a freed tag is
given at once to a later command, which then waits for its last tag before it
can be released. All tags of that command therefore turn around in the same
*L* + 16 cycles as the last one. A plain sum over the two tags
(141 + 144 cycles) would suggest that *L* = 129 still holds, and a cycle count
of the schedule shows that it does not.

Throughput
----------

Three resources can limit the rate: the release engine, which issues one item
per cycle, the tags and the slots. For a capsule of *P* items, with *k* tags,
a tag turnaround *T* and a slot lifetime *H*, full rate needs

* *k* *T* <= ``NUM_TAGS`` *P* (tags needed per cycle times turnaround), and
* *H* <= ``NUM_SLOTS`` *P* (slots held per cycle times lifetime).

With tags short, each tag of a command turns around in
*T* = *L* + 4 + max\ :sub:`i` (*B*\ :sub:`i` + *b*\ :sub:`i`), where
*b*\ :sub:`i` is the beat count of request *i* and *B*\ :sub:`i` the rows
issued up to and including that request's last row. For requests of four
beats this is *L* + 8 + *r*, with *r* rows in the capsule. The slot lifetime
of an inline command with its descriptor in the entry is
*H* = *L* + 9 + max\ :sub:`i` (*i* + *b*\ :sub:`i`), from its slot write in
cycle 1 to its release.

We use *N* for ``NUM_TAGS`` and *S* = *N*/2 + 4 for ``NUM_SLOTS`` below.

512-byte writes at offset 0x40
   Any 64-byte-aligned buffer behaves alike: two requests of 256 bytes and
   four beats, *P* = 9, *T* = *L* + 16 and *H* = *L* + 14. Tags give
   2(*L* + 16) <= 9\ *N*, so *L* <= 4.5\ *N* - 16 = 128. Slots give
   *L* <= 9\ *S* - 14 = 166. The tags limit. At *L* = 128 we need
   2/9 x 144 = 32 tags and 1/9 x 142 = 15.8 slots.

512-byte writes at offset 0x10
   The buffer takes three requests (240, 256 and 16 bytes) of 4, 4 and 1
   beats. The first row carries only 48 bytes, so the capsule takes ten items
   for nine beats, and the engine limits the output to 90%, one capsule every
   ten cycles. Here *T* = *L* + 16 and 3(*L* + 16) <= 10\ *N* holds for
   *L* <= (10\ *N* - 48)/3 = 90. Slots (*H* = *L* + 14 <= 10\ *S*) allow 186.
   At *L* = 90 we need 3/10 x 106 = 31.8 tags and 1/10 x 104 = 10.4 slots.

256-byte writes
   One request of four beats, *P* = 5, *T* = *L* + 12 and *H* = *L* + 13.
   Tags allow *L* <= 5\ *N* - 12 = 148, but slots need *L* + 13 <= 5\ *S*,
   so *L* <= 2.5\ *N* + 7 = 87. The slots limit. At *L* = 87 we need
   1/5 x 100 = 20 slots and 1/5 x 99 = 19.8 tags.

1 KiB writes
   Four requests, *P* = 17, *T* = *L* + 24. Tags give 4(*L* + 24) <= 17\ *N*,
   so *L* <= 4.25\ *N* - 24 = 112. Slots allow over 300. At *L* = 112 we
   need 4/17 x 136 = 32 tags and 1/17 x 128 = 7.5 slots.

4 KiB writes
   Sixteen requests, *P* = 65, *T* = *L* + 72. Tags give
   16(*L* + 72) <= 65\ *N*, so *L* <= 65\ *N*/16 - 72 = 58. The capsule holds
   all its tags until its last data has arrived, and its 16 tags are freed
   one every four cycles only while it streams, which is why long writes need
   far shorter latencies. At *L* = 58 we need 16/65 x 130 = 32 tags and
   about 1.3 slots.

Host scatter lists
   A 512-byte write whose SGL1 points at a host list of two 256-byte
   elements. The list read takes a tag for *L* + 12 cycles, and the data tags
   start about *L* + 15 cycles after the list tag (the list beat, the copy
   into the ring with a wait of about four cycles for a free reorder read,
   the checks and the walker). The slot is then held *H* = 2\ *L* + 29
   cycles. Slots give 2\ *L* + 29 <= 9\ *S*, so *L* <= 2.25\ *N* + 3.5 = 75,
   and tags give (*L* + 12) + 2(*L* + 16) <= 9\ *N*, so
   *L* <= 3\ *N* - 14.7 = 81. The slots limit first. At *L* = 75 we need
   1/9 x 179 = 19.9 slots and (87 + 2 x 91)/9 = 29.9 tags. Above that the
   two limits act together. Counted cycle by cycle, the rate at *L* = 128 is
   about 56%, below either bound alone.

Inline writes alternating with keyed reads on one queue pair
   A 512-byte write and a keyed read with its descriptor in the entry make
   ten beats and ten items. The read is ready in cycle 4 but waits behind the
   write, so each holds a slot about *L* + 14 cycles (the read enters a slot
   some nine cycles after its write once slots are short). A freed slot is
   allocated again one cycle later at the earliest, so each use of a slot
   lasts *L* + 15 cycles. Slots give 2(*L* + 15) <= 10\ *S*, so
   *L* <= 2.5\ *N* + 5 = 85. Tags allow *L* <= 5\ *N* - 16 = 144. At
   *L* = 85 we need 2/10 x 100 = 20 slots and 2/10 x 101 = 20.2 tags.

Keyed reads with host lists are limited by the ring port rather than by the
host latency. Each element is written by the copy engine, read and written
back by the walker, and read by the release engine, four accesses of the one
port. A read with a 16-element list therefore leaves at most once every 64
cycles, five beats in 64, whatever *L* is.

.. list-table:: Host latency held, and rate at *L* = 128
   :header-rows: 1
   :widths: 25 12 20 14 14 15

   * - Case
     - Limit
     - Full rate holds for
     - *N* = 32
     - *N* = 24
     - Rate at *L* = 128, *N* = 32
   * - 512 B at offset 0x40
     - tags
     - *L* <= 4.5\ *N* - 16
     - 128
     - 92
     - 100%
   * - 512 B at offset 0x10
     - engine, then tags
     - *L* <= (10\ *N* - 48)/3
     - 90
     - 64
     - 67% (90% at most)
   * - 256 B
     - slots
     - *L* <= 2.5\ *N* + 7
     - 87
     - 67
     - 71%
   * - 1 KiB
     - tags
     - *L* <= 4.25\ *N* - 24
     - 112
     - 78
     - 89%
   * - 4 KiB
     - tags
     - *L* <= 65\ *N*/16 - 72
     - 58
     - 25
     - 65%
   * - Host list, 512 B in two elements
     - slots, then tags
     - *L* <= 2.25\ *N* + 3.5
     - 75
     - 55
     - 56%
   * - Inline and keyed reads alternating
     - slots
     - *L* <= 2.5\ *N* + 5
     - 85
     - 65
     - 70%
   * - Keyed read, 16-element list
     - ring port
     - not reached, 5 beats in 64 cycles
     - any
     - any
     - 8%

The rates are shares of one output beat per cycle. For the host list at
*N* = 24 the two limits meet, and the cycle count gives 55 rather than the
slot bound of 57. The testbench checks each case at the latency in the
*N* = 32 column. If trial synthesis takes ``NUM_TAGS`` below 32, these
latencies are restated from the formulas, and the 128-cycle workload stays in
as a listed miss.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 6 24 22 32

   * - Macro
     - Count
     - Organisation
     - Use
     - Ports and conflicts
   * - ``fakeregfile_128x64``
     - 8
     - 128 rows of 512 bits, macro *m* holds bits [64\ *m* + 63:64\ *m*]
     - Reorder buffer, beat *k* of tag *t* in row 4\ *t* + *k*
     - Write port from the completion intake only. Read port for the release
       engine, or the copy engine in a cycle it leaves free.
   * - ``fakeram_256x64``
     - 2
     - Side by side, 256 entries of 128 bits, one descriptor each, circular
     - Descriptor ring
     - Single port. The release engine goes first, then the walker, then the
       copy engine, whose staging register can wait.
   * - ``fakeram7_128x64``
     - 1
     - Word 2\ *q* threshold, word 2\ *q* + 1 error status of queue pair *q*
     - Queue-pair contexts
     - Single port. Ingress reads word 2\ *q* in cycle 1. The ordering unit
       writes word 2\ *q* + 1 when it issues a report, and ingress holds its
       FIFO head for that cycle. Configuration runs only when both are idle.
   * - ``fakeram7_64x256``
     - 2
     - Row *q* for queue pair *q*, macro 0 regions 0 and 1, macro 1 regions 2
       and 3, region = {key, length, base}
     - Region table
     - Single port, no write mask. The walker goes before ingress, which
       waits a cycle. Configuration writes a region by read-modify-write of
       the row.

.. admonition:: Chosen behaviour

   The writer of the error status word and the order of the ring's four users
   are set here, because the single-port context macro and ring each have
   more than one user.

A reorder row is never read and written in one cycle. A tag's rows are read
only when its ``done`` bit is set, and that bit is set at the edge of its last
row's write. The tag is requested again only after its last row's read has
been issued, and the next write to any of its rows comes at least three cycles
later (``rdreq`` register, handshake, a host latency of at least one cycle,
completion register). A failed command's tags are freed without a read once
their completions have ended, which keeps late beats out of reused rows.

The macros take 7,125 µm\ :sup:`2` (8 x 280.9, 2 x 702.2, 361.2 and
2 x 1,556.1) and have 1,901 signal input pins. The kit has a Verilog model only
for ``fakeram_256x64``, and that one ORs writes, which signoff corrects. The
``fakeregfile_128x64`` model has the wrong ports and the ``fakeram7`` models
are stubs. We keep behavioural models of our own with the LEF's pins. The
Liberty of the macros is typical only. Signoff derates it by 10%, which gives
about 240 ps from clock to output and 55 ps of setup and hold, and every
figure that rests on it is an estimate.

Clocking
--------

There is one clock domain, ``clk``. The constraints define ``core_clk`` at
1.0 ns in the functional mode and ``scan_clk`` at 10 ns in scan shift, both on
the ``clk`` port.

Clock gating has two levels, because idle standard-cell power must stay under
15% of full load. A root gate for each unit sits near the clock root and
stops the unit's whole subtree. Its enable comes from a flop placed beside the
gate with no logic after it, set one cycle ahead of the unit's work. The root
gate sees its clock about one insertion delay earlier than the flops behind
it, and an enable with logic on it would not arrive in time. Leaf gates come
from Yosys ``clockgate`` on registers with an enable (slots, pipeline stages,
port registers). Yosys gates only registers whose enable has priority, so
datapath registers carry no reset and control registers keep their
synchronous one. Each gate's enable includes the internal reset, which lets
gated registers see the reset.

With all queue pairs configured and no traffic, only the port valid
registers, the batcher's tick counter, the reset synchroniser and the root
enable flops are clocked.

The macros' clock pins are balanced about 40 ps earlier than the flops that
drive them, to save hold buffers on their 1,901 inputs (section Timing
budget). The clock tree script gives the macro clock pins a separate
insertion delay target.

Port registers must see the clock within 50 ps of the mean arrival, because
the port budgets count from it. They are therefore kept off the deep gated
branches, behind at most one leaf gate.

Reset
-----

``rst_n`` passes the two-flop synchroniser in ``sqp_reset_sync`` and then acts
as a synchronous reset, since no ASAP7 scan flop has an asynchronous reset.
With ``test_mode`` = 1 the synchroniser is bypassed and the scan tests control
the reset from the pin. With one clock domain and one reset, a reset of that
domain resets the whole block, and there is no transfer between clocks to
test.

A reset clears the control registers: valid bits, FIFO pointers, free lists
for slots and tags, the outstanding, ``done`` and error bits, the queue-pair
lists, the batcher state, the queue-pair enables, region valid bits,
error-seen bits, and sets the idle timeout to 128. Datapath registers and
macro contents are not cleared, because each of them is covered by a valid
bit that is. The port behaviour during and after reset is specified in
the Quinault-SQP interface document (section Reset).

The minimum assertion is 8 cycles of ``rst_n``, made up as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycles
     - Reason
   * - 2
     - The synchroniser samples an asynchronous pin. Each end of the pulse can
       be seen one cycle late, and the first stage can resolve late at the
       release. Up to two cycles of the pulse may therefore not reach the
       internal reset.
   * - 1
     - A root-gate enable flop takes the reset and opens its gate.
   * - 1
     - The registers behind the gate take their synchronous reset. Each
       pipeline, FIFO and port handshake is cleared in that cycle, because
       all of them are held by valid bits and pointers with a reset.
   * - 4
     - Margin, so that the gating and the reset distribution to about 22,000
       flops can change in timing closure without a change of the interface

After the internal reset falls, ``cmd_tready`` and ``cpl_ready`` rise from
their flops within 4 cycles of ``rst_n`` rising. The testbench applies the
reset at 8 cycles, alone and in mid-traffic, and presents an entry in the
first cycle after ``rst_n`` rises.

Scan and test
-------------

The RTL declares ``scan_en``, ``test_mode``, ``scan_in[15:0]`` and
``scan_out[15:0]``, with ``scan_out`` tied to 0. After floorplan the team's
odb script swaps the flops for ``SDFHx*`` cells, and after global placement
it stitches them by location into 16 chains. With about 22,000 flops a chain
holds about 1,400, which at 100 MHz shifts in 14 µs.

Yosys ties the ``SE`` pin of the gates it inserts low. In scan shift such a
gate would pass only the shift pulses in which its enable happens to be 1,
and the chains through it would shift out corrupted data. The scan script
therefore connects the ``SE`` pin of every ICG, found by its master, to
``scan_en``, and the CI scan check fails on any ICG whose ``SE`` is elsewhere.
No chain ends on the synchroniser's first stage, so that no ``scan_out`` pin
shows a flop that samples ``rst_n`` asynchronously.

The scan-shift mode has ``scan_en`` = 1 and ``test_mode`` = 1, with all ports
budgeted at 5.0 ns. A project script simulates a shift through all 16 chains
on the final netlist.

Floorplan
---------

The block is one flat level. The outline is a rectangle of 1.4 to 1, long
sides north and south, at 53% utilisation. We size it from the first
synthesis: the core area is the standard-cell area plus the 7,125 µm\ :sup:`2`
of macros, divided by 0.53, with width sqrt(1.4 A) and height width/1.4. Until
that run the figures come from the architecture's estimate of about 58,000
cells and 10,500 µm\ :sup:`2`, which gives 33,250 µm\ :sup:`2` and a core of
about 215 by 155 µm. The run records will replace them.

::

   north: clk rst_n scan_en test_mode scan_in scan_out (centre)
   +--------------------------------------------------------------------+
   | [region 0]cmp[region 1]      entry slots              batcher      | db
   W  ingress  [qp ctx]           entry slots              capsule      |
   |  config                      ordering                 output regs  | cap
   |   [ring 0][ring 1]  tag table       byte packer                    | E
   |  fetch     [R0|R1]    [R2|R3]    [R4|R5]    [R6|R7]                |
   +--------------------------------------------------------------------+
    south: rdreq (west end)   cpl lanes in the channel of each pair

The eight reorder macros (8.36 by 33.6 µm) stand flush with the south edge in
four facing pairs. The left macro of each pair is mirrored, and both put their
pins (on the macro's west side, M4) towards a channel of about 14 µm between
them. A pair's 128 completion lanes enter through its channel, where the
completion port registers and the first packer stage sit. Read data leaves the
channels northwards into the packer, whose first rotator stages are local to
a pair and whose last ones span the row. The packer's output goes east to the
output registers.

The two region macros (33.25 by 46.8 µm) face each other flush with the north
edge, west of centre, with the four compares in their channel. The context
macro sits below them beside ingress, and the two ring macros side by side in
the middle of the west half. The fetch engine, tag table and read-request
registers sit in the south-west corner.

.. list-table:: Pins
   :header-rows: 1
   :widths: 24 14 14 48

   * - Interface
     - Pins
     - Edge
     - Place
   * - Command input
     - 520
     - west
     - Upper two thirds, on M4
   * - Host read request
     - 80
     - south
     - West end (ECO: lower third of the west edge)
   * - Completion
     - 521
     - south
     - Four lanes, one under each reorder pair's channel, on M5
   * - Capsule output
     - 587
     - east
     - On M4
   * - Doorbell
     - 12
     - east
     - North end
   * - Clock, reset, scan
     - 36
     - north
     - Centre

The lower third of the west edge stays free in the base, so that the ECO can
move the read-request pins to the same corner as their registers. The macros
keep a halo of about 2 µm for tap cells and hold buffers, and the channels get
soft placement blockages where global routing shows crowding.

Power grid
----------

M1 and M2 carry the rails along the rows. M5 (vertical) and M6 (horizontal)
straps carry the supply down to them. Over each macro the M5 straps are
joined to the macro's M4 supply pins. M8 and M9 form the top mesh and carry
no signals, and the block's supply pins are the M9 straps. The M8 straps stay
below the width at which ASAP7 asks for two cuts (1.805 µm) and its 2.0 µm
maximum, and the strap pitches are multiples of the track pitch of each layer,
so that the via arrays (V7 at 78 nm, V8 at 97 nm cut pitch) land on the grid.
Signals route on M2 to M7, and the M7 landing pads of the power vias take
their share of M7 tracks.

The static drop must stay within 2% on each rail at the workload's power, with
each SRAM taken at 2 mW (13 macros, 26 mW). We share the 2% out as about
0.5% in the top mesh, 1% in the M5 and M6 straps and 0.5% in the rails and
their vias. The drop could not be computed before the first layout, which
measures it.

Timing budget
-------------

At SS (0.63 V, 100 C) the usable cycle is about 900 ps, after 30 ps of setup
uncertainty and 5% of derate. The fast corner is checked for hold with 8 ps of
uncertainty.

A macro read gives its data about 240 ps after its clock, which comes 40 ps
early. The data is therefore about 200 ps into the flops' cycle. Each wide
macro output is registered before any logic, and the reorder row register is
split per pair into the four channels to keep that wire short.

Each macro input needs about 55 ps of hold, and the fast corner adds 8 ps of
uncertainty. Without the early clock that would mean about 30 ps of delay
buffering on nearly all of the 1,901 macro inputs. With it the requirement
drops to about 23 ps, which the launching flop's clock to output (about 30 ps
at FF) covers. The input paths give up 40 ps of setup slack, which they have
because each macro input is driven from a flop close by.

The release loop is estimated at about 650 ps: current tag register, 32-to-1
``done`` lookup, credit and issue decision, next-row address, and the spread of
the address to eight macros across about 150 µm. The macro setup (55 ps) and
the early macro clock (40 ps) leave 805 ps for it.

``cap_tready``, ``rdreq_ready`` and ``db_ready`` act in the same cycle, so
their paths run from the pin with 450, 400 and 450 ps of input delay. That
leaves about 500, 550 and 500 ps for the input buffer, the enable logic and
the leaf gates' enables of the output registers, less the gates' setup and
the earlier arrival of their clock. Their pins sit next to the registers that
they enable.

.. list-table:: Port budgets (from the mean clock arrival at the port registers)
   :header-rows: 1
   :widths: 26 18 16 16 24

   * - Interface
     - Ports
     - Base
     - ECO
     - Left inside the block
   * - Command input
     - ``cmd_*``
     - 400 ps
     - 400 ps
     - 600 ps
   * - Completion
     - ``cpl_*``
     - 450 ps
     - 550 ps on inputs
     - 550, then 450 ps
   * - Host read request
     - ``rdreq_*``
     - 400 ps
     - 500 ps on outputs
     - 600, then 500 ps
   * - Capsule output
     - ``cap_*``
     - 450 ps
     - 450 ps
     - 550 ps
   * - Doorbell
     - ``db_*``
     - 450 ps
     - 450 ps
     - 550 ps
   * - Scan and test
     - all, in scan shift
     - 5.0 ns
     - 5.0 ns
     - 5.0 ns

External drivers are ``BUFx2_ASAP7_75t_L`` and loads 5 fF. Uncertainty comes
off the figures in the last column.

ECO revision
------------

The top revision moves the host DMA arbiter west. The read-request bus then
moves to the lower third of the west edge, the completion inputs tighten to
550 ps and the read-request outputs to 500 ps. The ECO is a script on the
routed base database. It moves those pins and repairs only their nets and
cones, while the RTL, macros, other pins and clock buffers and gates stay as
they are, and at most 3% of standard cells are added, resized or moved. Its
own sign-off configuration reports the disturbed share and the worst slack on
both tightened budgets.

Verification plan
-----------------

A Python reference model gives the capsules, responses, reports and doorbells
for a command stream. The self-checking testbench is written from the
interface document independently of the RTL, keeps a scoreboard of its own,
and has a watchdog in each run. Its runs are these.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Workload and checks
   * - ``workload``
     - Sustained 512-byte inline writes in 64-byte-aligned buffers, *L* = 128,
       sink always ready. Gives ``output_beat_pct`` and the activity for
       power.
   * - ``keyed_latency``
     - Keyed capsules and commands without data, descriptor in the entry,
       without contention. Gives ``entry_capsule_latency`` (at most 8).
   * - ``rates``
     - Each case of section Throughput at its stated latency, against its
       stated rate
   * - ``random``, seeds 1 and 2
     - Mixed traffic on several queue pairs, with back-pressure on every
       ready (``db_ready`` too) and out-of-order completions
   * - ``errors``
     - Every error code, failed pieces delayed past the report, more than
       ``NUM_TAGS`` failed commands, and an abort of an early-started capsule
   * - ``config``
     - Configuration between two commands of one queue pair with the earlier
       one slow (region rewrite, disable, threshold change), and refused
       operations
   * - ``doorbell``
     - Batches of eight, idle timeouts at several values of *T*, and
       ``db_ready`` held low across 40 capsules of one queue pair
   * - ``r2``
     - A host-list command followed by entry-descriptor commands on one queue
       pair, with shuffled completions
   * - ``reset``
     - Resets of 8 cycles in mid-traffic, and an entry in the first
       cycle after each
   * - ``idle``
     - Queue pairs configured, no commands, for idle power
   * - ``vectors``
     - Fixed cases with all beats given, among them the examples of the
       interface document

The ordering protocol is model-checked in Murphi at the smallest size at which
requests collide, two tags and two queue pairs, in two models. The message
model covers read requests and completions between the block and the host read
engine, including failed and stale completions across a reset, and treats a
message that a state does not expect as an error. The pipeline model follows
the allocator, the release engine, the queue-pair lists, the early-start
exception, ring room and tag reuse cycle by cycle, with only the stalls and
bypasses stated here. Both check that a tag has one owner, that a capsule
carries its own data, the order within a queue pair, and freedom from
deadlock. ``make model`` runs them outside CI, and each counterexample becomes
a testbench case.

The signoff command checks the testbench on the RTL and the netlists,
coverage (90% of lines and branches from RTL freeze), mutants, and the rest of
sign-off. A mutant that survives is answered with a better test.
