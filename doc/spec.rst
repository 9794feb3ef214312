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
small output FIFO. The batcher counts the capsules of each queue pair as their
last beats are accepted and rings the doorbell, also on the east edge.
Configuration packets wait at ingress until every earlier command has been
released and the release engine is idle, and their responses take the same
output path.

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
     - Sixteen areas of 16 descriptors, one for each host list in flight.
       A host-list write at full rate keeps its area from the list read to
       the hand-over of its elements, about *L* + 15 cycles, so 16 areas
       carry one list every nine cycles up to *L* = 128. Keyed lists, which
       the region match limits to one element in about eight cycles, need
       fewer.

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
       pipeline, and the hand-over of configuration packets once every
       earlier command has been released and the release engine is idle
   * - ``sqp_cfg``
     - Applies a configuration packet (macros by read-modify-write, flops
       directly) and builds the response beat
   * - ``sqp_slots``
     - Twenty 512-bit entry registers, each behind a clock gate, the
       free list, the per-slot metadata and a generation bit per slot. The
       unit that decides a command's outcome rewrites SGL1 and byte 1 in
       place, and the header is the slot as it stands.
   * - ``sqp_region``
     - Region row register, four 64-bit range compares, lowest index and key.
       One request a cycle, the walker before ingress.
   * - ``sqp_sgl``
     - List fetcher with the ring areas, copy engine (reorder rows through a
       512-bit staging register into the ring) and walker (elements to fetch,
       or region match and keyed descriptors back into the ring)
   * - ``sqp_fetch``
     - Data and list splitters, tag allocator (one tag a cycle, one command
       at a time, data requests ahead of list requests), tag table with the
       owner, discard flag and the link to each command's next data tag, and
       the ``rdreq`` output register with its skid entry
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
     - Per-queue-pair counts of capsules accepted and unannounced, idle
       ageing, the ``db_*`` register with its skid entry, and the hold of a
       queue pair's release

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

An inline command continues from cycle 4 in the walker. When the walk queue
is empty it goes to the fetch engine in that cycle, and the fetch engine has
no input register, so the first request is split and given a tag in cycle 5,
with its ``rdreq`` handshake in cycle 6 at the earliest. A host-list command
goes to the list fetcher in the same way. The throughput derivations below
were made for the first tag one cycle later, in cycle 6.

Read tags and host lists
~~~~~~~~~~~~~~~~~~~~~~~~

The walker takes inline and host-list commands in acceptance order, skips
failed ones, and hands their elements to the fetch engine. The fetch engine serves one command at a time and issues
its requests in element and address order, one tag a cycle. Host-list reads
come from the list fetcher, also in acceptance order. When a tag is free, a
data request of the command being served takes it first, and a list read
takes one only in a cycle in which no data request is issued. Otherwise a
steady stream of list reads could keep one tag away from the exception
command, which would then never hold all ``NUM_TAGS`` tags. The one exception
is a host list that needs two reads. The copy engine frees the list's tags
only once both reads are in, so the list's first read is issued only while
two or more tags are free, and while its second waits, a data request is
issued only when two or more tags are free. Without both rules, a command of
``NUM_TAGS`` or more reads would take every other tag and wait for the list's
first one, which never comes free (review rows Z28 and Z31, section RTL
freeze). A request goes
into the ``rdreq`` register, or into its skid entry when the register is
occupied and not taken, and the allocator issues only while the skid entry is
empty.

A tag is outstanding for completions from its ``rdreq`` handshake to the beat
with ``cpl_last`` or ``cpl_err``. A beat for a tag that has been allocated but
not yet taken by the host is dropped as stale. This matters after a reset,
when the host read engine can still send old beats until its own reset has
dropped its reads (section Reset). ``sqp_cpl`` clears a tag's outstanding bit
at allocation and sets it from the fetch engine's registered handshake, one
cycle later. That is still in time for a first beat at *L* = 1, because the
completion input has a register of its own.

A host-list read reserves one of 16 ring areas of 16 descriptors, and
descriptor *j* of the list goes to ring entry 16\ *a* + *j* of area *a*. The
read waits while no area is free. The copy engine moves the list from its
reorder rows into the area, one descriptor a cycle, and checks and sums the
elements on the way. The list tag is freed after its last descriptor has been
written. A list that fits in one row is copied straight from its completion
beat as that beat is written, because at full rate the release engine leaves
only the header cycle of each capsule free on the reorder read port. The
walker frees the area when it hands an inline list to the fetch engine, when
a keyed list has a single element, or when the list fails. The release engine
frees it after the last descriptor of a keyed list. Areas are freed out of
order, because capsules of different queue pairs leave out of order, which a
circular ring could only do with a second queue. The price is at most 16 host
lists in flight.

The walker reads the elements of an inline list up to two ahead of the fetch
engine. For a keyed list it requests a region match for each element, gets
the result three cycles later and writes the keyed descriptor back in place,
about eight cycles for each element.

Release engine
~~~~~~~~~~~~~~

The candidates for release are the slots that are valid, ready and at the head
of their queue pair, and, for capsules, not held by the batcher. A
round-robin arbiter picks one of the 20 candidate bits, starting with the
lowest index above the slot picked last. A slot is ready when its command has
no data, is keyed, or has a known error (a failed inline command also needs
its allocation stopped), or when it is inline with every tag allocated and
none outstanding. The slot keeps a count of its outstanding data tags,
updated at the edge of each tag's last reorder write. A beat that is still in
the completion register is not counted, because that would put the tag-owner
lookup into the release decision. The one exception is the command that the
allocator is serving, which is also ready once it heads its queue pair and
holds all ``NUM_TAGS`` tags.

The batcher's hold is registered per slot. The batcher gives next cycle's
count of each queue pair, and the engine adds the release that it makes in
the same cycle, so that no queue pair ever has more than sixteen capsules
released and not yet announced.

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

Because the slot is freed at release, a new command can be written into it at
the end of the next cycle, while the old command's tags are still being
streamed or are still outstanding. Every slot therefore has a generation bit
that toggles at each allocation, and every tag records its owner slot and
generation. Without it the new command would count the old one's tags as its
own, both for "all data arrived" and for "holds every tag".

The exception command can reach the last row of a tag before the allocator
has given it the next one, so the link of that tag is not yet written. When
a command has bytes after the current tag, the engine issues the tag's last
row only once ``link[t]`` is valid. Only the exception command ever waits
here. The tag is freed only at that row, so the allocator always writes the
link into a tag that its command still holds, never into one that was freed
in the same cycle and may be the new tag itself.

The decision takes one cycle, and rows of one queue pair stream back to back.
The loop is the current tag, its ``done`` bit, the credit check, and the next
reorder address to the macros' ``raddr_in`` pins, while the next tag comes
from the link table in parallel.

Every item carries its kind (header, row, descriptor, error, response, abort,
report after an abort, or bubble), queue pair, ``cap_tuser``, first byte, byte
count and a last flag. The engine tracks the packer's fill level. When the last row of a command
would complete a beat and leave a remainder, it issues one bubble after it, so
that no item ever produces two beats. It issues a beat-producing item only
while fewer than six beats are issued and not yet taken at ``cap_*``.

After an item is issued in cycle *c*, the reorder (or ring) address is at the
macro pins in *c*, the macro data, slot header or report beat reaches the row
register in *c* + 1, the rotate by (fill - first byte) mod 64 and the merge
happen in *c* + 2, and the beat can be taken in *c* + 3.

An error can meet a capsule that has started only for the exception command.
When the engine reaches a tag of that command whose error bit is set, it
issues the abort item and then a report item. The abort item drops the
packer's partial beat and produces exactly one beat, with ``cap_tkeep`` and
``cap_tdata`` 0. The fill level restarts at 0 in the engine and in the packer,
so the report is one whole beat. The packer builds that report from the
opcode and CID that it kept from the capsule's header, because the slot has
been freed.

A completion error on a data tag marks the command failed and stops the
allocator for it in the following cycle. The command's remaining tags are
marked for discard only later, when its error report is issued at release
(or, for a started capsule, when the abort item is issued). The engine then
sends the slot and generation to the fetch engine, which marks every data tag
of that command for discard. A discarded tag is freed when its completion
ends, and one that has already ended is freed at once. Marking at the error
alone would miss a tag that the allocator hands out in the same cycle, and
that tag would never be freed. A failed host list is reported as soon as one
of its list tags ends with ``cpl_err``, and its other list tag is freed through
the discard flag in the same way.

Doorbell batcher
~~~~~~~~~~~~~~~~

The batcher sees three events, each through a register of its own: the
release of a capsule (its header item), the acceptance of the last beat of a
capsule or abort beat at ``cap_*``, and the handshake of a doorbell. For each
queue pair it keeps two counts.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Count
     - Meaning
   * - Accepted
     - Capsules whose last beat has been accepted and that no doorbell has
       announced yet. Aborted capsules never enter it.
   * - Unannounced
     - Capsules released, less those aborted and those announced by a
       doorbell that has been taken

A queue pair whose accepted count reaches 8 rings (queue pair, 8). The
doorbell subtracts its count from the running count rather than clearing it,
because a capsule of the same queue pair can be counted in that cycle. A queue
pair is held while its unannounced count stands at 16, which is one full
doorbell waiting and a second batch released. For 512-byte writes on one
queue pair, the eighth capsule's last beat is accepted in cycle *a*, the
count reaches 8 at the end of *a* + 2, and the doorbell is offered in *a* + 5.
The next batch needs about 72 more cycles, so one queue pair at full rate is
never held while ``db_ready`` is 1.

A tick counter gives one tick every *T* cycles, *T* being the idle timeout,
while any accepted count is open. The counter is compared with the current
*T*, so a new *T* applies at once and an open count keeps its age. Each queue
pair has a two-bit age, which is cleared when the queue pair releases a
capsule or has a last beat or abort beat accepted, and which each tick
advances up to 2. A queue pair with an accepted count of 1 to 7 and age 2
falls due for an idle doorbell.

A queue pair that can ring, with a full batch or an idle count, is picked in
one cycle and rung in a later one (the next, or once the skid entry is
free), and its count is taken when it is rung. A capsule whose last beat is
accepted in between joins an idle count. With ``db_ready`` at 1 and no other
doorbell waiting, the idle doorbell is offered between *T* + 6 and
2\ *T* + 5 cycles after the handshake of the last beat at ``cap_*``, when
that beat was the queue pair's last such event before it fell due. When the
last event is a release, the doorbell comes *T* + 5 to 2\ *T* + 4 cycles
after it.

The batcher keeps no count of capsules in flight, so the idle doorbell does
not wait for the output. Take three keyed capsules of a queue pair that have
been accepted, and a fourth that is released while ``cap_tready`` is held at
0. The fourth's release is the last event, and the doorbell
(queue pair, 3) follows within the bounds above while the fourth still waits
at the output. A transport that takes capsule beats only after their
doorbell therefore cannot lock up with the block.

When several queue pairs can ring, the lowest goes first. The ``db_*``
register has a skid entry, so a doorbell that was picked earlier can leave
ahead of a lower queue pair, and the order across queue pairs is free. The
doorbells of one queue pair keep their order.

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
144 cycles. There is no cycle to spare. Counting a beat that is still in the
completion register would win one cycle back, but the RTL does not do it
(section Release engine).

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
   elements. Each capsule needs nine completion beats (one list beat and
   eight data beats) for its nine output beats, so at full rate the
   completion stream is busy in every cycle. This is the only mix that
   needs the whole stream, and it is the fourth resource to count here.

   Counted from the slot write, the list request is handshaken in cycle 5
   and its beat arrives *L* cycles later. A list of one row is copied from
   its completion beat as it is written, so there is no wait for a reorder
   read, and the first data request is handshaken 8 cycles after the list
   beat. The eight data beats need eight cycles of the stream, and the
   release comes 3 cycles after the last one. Without any wait on the stream
   that is *H* = 5 + *L* + 8 + *L* + 7 + 3 = 2\ *L* + 23 cycles. Because the
   stream has no spare cycle, beats wait for each other. With the
   testbench's host, which sends the oldest due beat first, the list beat
   waits one or two cycles behind the previous capsule's data, and the two
   data reads end two or three cycles later than eight back-to-back beats
   would. That adds *q* = 4 cycles. With the cycle before a freed slot is
   taken again, slots give 2\ *L* + 28 <= 9\ *S*, so
   *L* <= 2.25\ *N* + 4 = 76. Tags hold about *L* + 5 cycles for the list
   and *L* + 22 and *L* + 25 for the two data reads, within 9\ *N*
   tag-cycles every nine cycles, so *L* <= (9\ *N* - 52)/3. That allows
   about 79 with 32 tags, above the slot bound, but only 54 with 24 tags,
   where the tags limit. At *L* = 128 the rate is about 56%.

   Because the stream is loaded exactly to its capacity, the mix settles
   slowly after a start. The first round of slots is released unevenly, and
   each slot carries its late start into the next round, since no slot can
   turn around in less than 9\ *S* cycles at full rate. At *L* = 76 the
   testbench sees full rate from about 1,000 to 1,500 cycles after the first
   capsule, so the rates run opens its window 1,500 cycles after it. In a
   window of 8,000 cycles it reads 100.00% at *L* = 75 and 76 and 99.45% at
   77, which is the bound above.

Inline writes alternating with keyed reads on one queue pair
   A 512-byte write and a keyed read with its descriptor in the entry make
   ten beats and ten items. The read is ready in cycle 4 but waits behind the
   write, so each holds a slot about *L* + 14 cycles (the read enters a slot
   some nine cycles after its write once slots are short). A freed slot is
   allocated again one cycle later at the earliest, so each use of a slot
   lasts *L* + 15 cycles. Slots give 2(*L* + 15) <= 10\ *S*, so
   *L* <= 2.5\ *N* + 5 = 85. The testbench measures 99.0% at *L* = 86, as this
   count predicts. Tags allow *L* <= 5\ *N* - 16 = 144. At
   *L* = 85 we need 2/10 x 100 = 20 slots and 2/10 x 101 = 20.2 tags.

Keyed reads with host lists are limited by the region match rather than by
the host latency. The walker needs about eight cycles for each element
(section Read tags and host lists), so a read with a 16-element list leaves
about once every 130 cycles, five beats in 130, whatever *L* is. The ring port
alone, with four accesses for each element (copy, walker read and write back,
release), would allow one every 64 cycles. No run measures this case.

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
     - slots and the completion stream, tags at *N* = 24
     - *L* <= 2.25\ *N* + 4 and *L* <= (9\ *N* - 52)/3
     - 76
     - 54
     - 56%
   * - Inline and keyed reads alternating
     - slots
     - *L* <= 2.5\ *N* + 5
     - 85
     - 65
     - 70%
   * - Keyed read, 16-element list
     - region match
     - not reached, 5 beats in about 130 cycles
     - any
     - any
     - about 4%

The rates are shares of one output beat per cycle. The testbench checks each
case at the latency in the *N* = 32 column, which is 128 for the first case
only. The other rates in the last column are estimates, and a testbench that
measures one accepts it within 2.5 points either way. If trial synthesis takes
``NUM_TAGS`` below 32, these latencies are restated from the formulas, and
the 128-cycle workload stays in as a listed miss.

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
       engine first, then the copy engine.
   * - ``fakeram_256x64``
     - 2
     - Side by side, 256 entries of 128 bits, one descriptor each, in 16
       areas of 16
     - Descriptor ring
     - Single port. The release engine goes first, then the copy engine,
       then the walker.
   * - ``fakeram7_128x64``
     - 1
     - Word 2\ *q* threshold, word 2\ *q* + 1 error status of queue pair *q*
     - Queue-pair contexts
     - Single port. Ingress reads word 2\ *q* in cycle 1. The packer writes
       word 2\ *q* + 1 one cycle after it has built a report, with priority,
       and ingress takes no entry in that cycle. Configuration runs only when
       both are idle.
   * - ``fakeram7_64x256``
     - 2
     - Row *q* for queue pair *q*, macro 0 regions 0 and 1, macro 1 regions 2
       and 3, region = {key, length, base}
     - Region table
     - Single port, no write mask. The walker goes before ingress, which
       waits a cycle. Configuration writes a region by read-modify-write of
       the row.

.. admonition:: Chosen behaviour

   The writer of the error status word and the order of the ring's three
   users are set here, because the single-port context macro and ring each
   have more than one user.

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
figure that rests on it is an estimate. The constraints of both modes scale
the macros' delay arcs (``-cell_delay``) and their setup and hold checks
(``-cell_check``, late for setup and early for hold, since OpenSTA scales
only delays by the first).

Clocking
--------

There is one clock domain, ``clk``. The constraints define ``core_clk`` at
1.0 ns in the functional mode and ``scan_clk`` at 10 ns in scan shift, both on
the ``clk`` port.

Clock gating has two levels, because idle standard-cell power must stay under
15% of full load. A root gate for each unit sits near the clock root and
stops the unit's whole subtree. Its enable comes from a flop in the unit with
no logic after it, set one cycle ahead of the unit's work. The root gate sees
its clock about one insertion delay earlier than the flops behind it, so an
enable with logic on it would not arrive in time, but a bare wire of up to
about 100 µm from the unit to the gate does. Leaf gates come
from Yosys ``clockgate`` on registers with an enable (slots, pipeline stages,
FIFO entries). Yosys gates only registers whose enable has priority, so
datapath registers carry no reset and control registers keep their
synchronous one. Each gate's enable includes the internal reset, which lets
gated registers see the reset.

The three output banks that a ready acts on in the same cycle (the capsule
output and its accept registers, the read-request registers and the doorbell
registers) are not leaf-gated on that ready, because a leaf gate's clock
arrives ahead of its registers and the ready's budget counts from the
registers' own clock (review row T2). Each bank has a coarse gate of its own
instead (``u_bank_gate`` in the capsule unit, ``u_port_gate`` in fetch and
the batcher), enabled from registers only: the bank's valid state and the
valid of the stage before it. The ready then selects a hold multiplexer at
the bank's data pins. Synthesis turns every flip-flop whose enable depends on
a ready back into a multiplexer flop before ``clockgate``, and stops if any
gate's enable still contains a ready.

With all queue pairs configured and no traffic, only the registers without a
gate above them are clocked (668 after the change of row T2: the port valid
registers, the batcher's tick counter, the reset synchroniser, the root
enable flops and other control registers), together with the ungated part of
the tree, about 230 delay cells and 220 buffers. That part was estimated at about 4 mW at TT,
some 3% of full-load standard-cell power at the default activity.

The tree is built after placement in four steps.

1. Each unit's root gate is moved beside the clock pin. Its enable flop stays
   in the unit with its input cone, and the flop-to-gate wire has most of a
   cycle.
2. A leaf gate whose registers number more than 64 or spread over more than
   120 µm of half-perimeter is cloned, one copy for each group of nearby
   registers, all on the same enable. Synthesis gives one gate to each
   enable, however far apart its registers lie, and the tree below such a gate
   would otherwise be built on its own and reach its registers hundreds of
   picoseconds after the gate's clock pin. The copies bring the gate's clock
   near its registers, but the enable then has to reach every copy, and timing
   repair buffers it (review rows T1 and T2).
3. The tree builder makes one register tree of ``BUFx12f`` buffers, with the
   gates among its sinks and no latency balancing of its own, at 65 ps of
   slew at SS (under 60 ps at TT), and without its dummy loads, which did
   nothing for the spread and cost about 1.8 mW of clock power (review row
   V2).
4. Early branches are delayed. Each gate level costs about 110 ps, so
   registers behind fewer gates see the clock early. Working down from the
   root at SS, a branch whose latest register is more than 25 ps ahead of
   the target of 520 ps gets a chain of ``HB4xp67`` delay cells (about 55 ps
   each) at its input, shared by siblings that want the same delay. The
   pass is timed and repeated up to four times. ``HB4xp67`` falls under the
   platform's bar on ``*xp*`` cells, which is kept for synthesis and setup
   repair; no other cell gives that delay in so small an area. Hold repair
   takes the ``HB`` cells too.

Measured on the placement of the current RTL (run r16), the register clock
arrivals from the 5th to the 95th percentile span 520 to 589 ps at SS and
289 to 337 ps at FF, and 39 of the 1,815 port registers lie more than 50 ps
from their mean at SS (review row V1). The balance adds whole delay cells of
about 55 ps and only to a branch's latest register, so early registers
beside a late one stay early. Balancing the port registers on leaf nets of
their own, to within 25 ps of their mean, is open.

The macros' clock pins are taken off the clock net before the tree is built,
since the builder would give them a tree of their own that is clocked apart
from their flops. Each macro is then fed by a buffer of its own at its clock
pins, from the input net of the nearest ungated leaf buffer, and its branch is
balanced to a target earlier than the registers' by a lead that depends on
the macro.

.. list-table::
   :header-rows: 1

   * - Macros
     - Lead
     - Reason
   * - Reorder buffer (``fakeregfile_128x64``)
     - 40 ps
     - The read enable and the release loop's address have little setup to
       give, and the early clock covers most of the 55 ps of hold on the
       write inputs.
   * - Ring (``fakeram_256x64``), contexts (``fakeram7_128x64``)
     - 0 ps
     - Their address, write data and enables missed setup by up to 199 ps
       with a lead of 120 ps (review row T3), so their inputs take hold
       buffers instead.
   * - Regions (``fakeram7_64x256``)
     - 120 ps
     - Written only under configuration, with setup to spare.

Clock nets are routed on M4 to M7 at the default width and spacing. The tree
builder gives the root net of each tree a double-spacing rule, and with about
1,000 gated trees that rule covered 2,195 nets, with which global routing did
not converge (run r20). The global-route stage removes the rules before it
routes. The clock's coupling is then that of any signal on its layers. Timing
counts it as capacitance to ground, and no crosstalk analysis is made, so the
clock-pin slew at TT and the port-register band must be measured on the
routed database (review row W2).

Port registers must see the clock within 50 ps of the mean arrival, because
the port budgets count from it. The balance at SS holds them there at every
corner: in the trial of run r13 the worst of the 1,765 port registers was
43.2 ps from the mean at SS, FF and TT.

Once routed, the arrivals no longer match the placement estimate that the
balance used. In run r21 reorder macros 5 to 7 were clocked about 60 ps
early, 275 port registers lay more than 50 ps from their mean at SS, and
every leaf gate still saw its clock by the depth of the tree below it before
its registers. So the route repair stage adds useful skew on the routed
tree, with the extracted parasitics, before it resizes.

1. Each clock input behind a setup miss at SS is taken worst first: a macro
   (ahead of its own clock buffer, since a delay cell at the macro's clock
   pins adds about 360 ps), a leaf gate, reached by its enable or by its
   registers, or a leaf buffer. Root gates are left alone.
2. It gets delay cells at that input one at a time until its captures have
   10 ps of slack. A miss of up to 30 ps takes a ``BUFx2`` (about 20 ps), a
   larger one an ``HB4xp67`` (about 60 ps), at most three cells an input.
   Each cell is timed once it is in, and taken out again, or tried once more
   as a ``BUFx2``, where it breaks a guard: the paths launched below the
   input keep 25 ps, and 125 ps to the outputs that the ECO revision tightens
   by 100 ps (``rdreq_valid``, ``rdreq_addr``, ``rdreq_len``, ``rdreq_tag``
   and ``cpl_ready``); its captures, the enables of gates below it included,
   keep at least -25 ps of hold at FF for the hold repair to mend, or -70 ps
   at a macro input with 200 ps of setup to spare (the reorder macros' write
   data); and no port register below it moves more than 40 ps after the mean
   late arrival of all registers at SS.
3. Port registers more than 40 ps before that mean then get cells at their
   leaf buffer or gate in the same way.
4. A miss that the cells could not mend, because its own launch is bound,
   can take its launch earlier: the nearest tree delay cell above the
   launching register is swapped for a ``BUFx2`` where the miss gains at
   least 10 ps, every capture below that cell keeps 10 ps, the paths
   launched below it keep -25 ps of hold at FF, and no port register below
   it moves before the band.

Hold repair and the incremental route follow. The new nets carry no
parasitics until that route, and the band is printed at SS and FF before
and after the step, and route repair times setup and hold again on its
final extraction.

The route repair stage still leaves misses, because the nets that its own
hold repair creates are timed with no wire until they are routed (run r23:
-137.2 ps at SS, through ``HB4xp67`` hold buffers that drive about 10 fF for
up to 200 ps, and port registers up to 116.3 ps from the mean). A closing
ECO stage therefore follows on the routed database, with the extracted
parasitics of route repair:

1. Port registers more than 35 ps before the mean late arrival at SS, or the
   mean early arrival at FF, get a cell at their clock pins, one for the
   registers of each clock net, and a second ahead of it where one is not
   enough. The cell is chosen from ``BUFx2``, ``BUFx4`` and ``HB1xp67`` to
   ``HB4xp67`` in both flavours, as the one that leaves the group nearest
   the mean while the clock pins keep 60 ps of slew at SS (or their slew
   before the ECO, where that is higher). A delay cell is a weak driver: an
   ``HB3xp67`` at 13 clock pins gave them 150 ps at SS in run r24, which
   would break the 60 ps limit at TT, so a large delay takes a delay cell
   ahead of a buffer. The worst hold of the design may fall to -25 ps while
   the cells go in, and hold repair (0 ps margin, at most 0.1% of the cells)
   then mends it, because the delayed registers' inputs gain setup by the
   same delay. The paths that the delayed registers launch lose that delay,
   and no guard holds them yet (review Y1).
2. Port registers more than 35 ps after the mean get the clock cells above
   them, nearest first, swapped from LVT to SLVT where the group moves
   towards the mean and no other port register moves further out.
3. On the failing paths at SS, hold buffers become ``BUFx2`` cells or
   shorter delay cells, then cells go from LVT to SLVT, and last to a
   stronger size of the same function (registers and clock gates keep
   theirs). A swap stays only where it raises the total negative slack,
   keeps the worst slack, and keeps hold at or above zero (or at its worst
   figure, where that is already negative), and of several candidates the
   one that gains most stays. A flavour swap keeps the cell's footprint,
   place and wires.
4. New and resized cells are legalized with every other cell locked, and
   their nets lose their wires. The incremental global route also takes the
   wires off every net on a swapped cell, swaps that were tried and undone
   included (682 nets in run r24), so nets whose pins and cells did not
   change get their wiring back from a DEF written before the ECO. The
   changed nets are then routed in a session read from the stage's DEF
   (read from the database, the router crashed writing its result back),
   their wiring is spliced into that DEF, the stage's database is read from
   it with the incremental route's guides, and it is extracted again. The
   stage stops if the router leaves any violation.

The route can hold every other net as special wiring, so that the router
touches nothing else, but the router does not check every rule against
held wiring. In run r24 that left three M3 corner-to-corner markers
(M3.S.6) between new and held line ends (review Y5), and in run r25 it
stalled at 2 to 9 M2 violations against held wires for 25 iterations.
Keeping the nets that share a 1 um square with a new net's guides as
routed nets (14,369 of them) slowed the router's first iteration to about
4 minutes for each tenth of the die, with 3,211 violations after three
tenths, and that route was stopped. The stage therefore holds nothing by default
(``eco_route_hold``), like a normal incremental route, and the router
checks every net.

With no net held, every path is timed on a new route, and run r25 left
4 setup misses of up to 17.8 ps at SS, one hold miss of 0.02 ps at FF and
port registers up to 67.6 ps from the mean at SS. A trim stage on the
closing ECO's extracted layout then changes threshold flavours only. An
LVT cell and its SLVT twin share footprint and pins, so no cell moves, no
wire changes and the extraction still holds.

The band is measured as sign-off measures it: each register's latency is
midway between its early and late clock arrival at the corner, the mean is
taken over every register but the clock gates and macros (by the procedure
that the SDC's port budgets use), and the registers at the scan ports count
among the port registers (1,845 of them). The stage takes SS and FF.

1. Each port register more than 45 ps from the mean gets the clock cells
   above it swapped, nearest first, to LVT where it is early and to SLVT
   where it is late. The walk stops below the trunk, the cells that clock
   every sink, since a swap there moves every register and the mean alike.
2. On each setup miss at SS, every cell on the path goes from LVT to SLVT
   (the launching and capturing registers and a gate at a gating check
   included), the clock cells above the capturing register go from SLVT to
   LVT, so that it captures later, and those above the launching register
   from LVT to SLVT.
3. On each hold miss at FF, every cell on the path goes from SLVT to LVT.

A swap stays where it mends its goal (the total negative slack of its
side, or the offset of its port register) and no other figure of setup or
hold gets worse, except that a worst slack may fall while it stays at or
above zero. The figures come from the failing paths themselves (review
Z6). A clock cell or gate must also keep every port register below its
input net within 45 ps of the mean (or where it was) and the slew at its
loads within 60 ps at SS (or where it was), and the means are measured
again after each kept clock swap. The extraction is read again at the end
and the figures are taken once more.

The trim cannot move a register whose clock cells it may not swap further.
In run r27 ``u_sgl.copy_select_q[1]`` stayed 51.9 ps after the mean at SS
below SLVT buffers and the unit's root gate, whose swap to SLVT the guards
refused (review Z8), and ``u_slots.length_q[8][2]`` stood 49.9 ps early
below LVT buffers. A band stage therefore follows the trim and may change
the size of a clock buffer or delay cell, at the cost of a route:

1. Each port register more than 46 ps from the mean has the buffers and
   delay cells above it tried, nearest first, in every buffer and delay
   cell of both flavours that is no wider than the cell, so that nothing
   else moves. The gates and the trunk stay as they are, and the walk ends
   at a cell that clocks more than 2% of the sinks, since the means stay
   fixed while the masters are tried. A trial is timed on the extraction
   of the old wires.
2. Of the masters that keep the trim's guards (setup and hold figures,
   the 45 ps limit for the other port registers below the cell's input
   net, and the slew at its loads), the one that leaves those port
   registers with the smallest worst offset stays, and the means are
   measured again.
3. Where hold at FF is below the flow's 12 ps hold margin on the closing
   ECO's extraction, timing repair adds delay cells up to that margin
   (at most 0.1% of the cells), and they move and are routed with the
   band's cells. The closing ECO repairs hold with no margin on placement
   estimates for the nets that it changes, and its route from the guides
   moved hold at FF to -9.6 ps in run r33, which the trim's swaps to LVT
   did not mend. The repair runs whether or not a port register is over
   46 ps. When each stage routes on its own (below), it runs only once
   some port register is over, and with none over the stage leaves the
   trimmed layout as it is, hold misses included.
4. The closing ECO's route and load sessions then run on the result. With
   no net held the router visits the whole die, so this costs a full
   route of about an hour however few nets changed, and any net may be
   rewired. The layout is extracted again and the trim runs once more on
   the new extraction, which prints the band again.

A smaller buffer can bring its group earlier, because a weak driver
above it (an ``ICGx1`` gate or a delay cell) then sees less load. In run
r29 three ``BUFx12f`` buffers became ``BUFx6f`` and ``BUFx3`` and one
became ``BUFx2``. Where no port register is over 46 ps, or no trial keeps
the guards, the stage leaves the trimmed layout as it is and routes
nothing; a register still over the limit is then named in the log.

The band stage's trim meets setup and hold on the flow's own extraction,
but sign-off extracts the layout again. On run r33's layout sign-off read
setup at SS 1.7 ps below the flow's figure on the worst path (-1.5 against
+0.2 ps) and found 21 load pins over the 320 ps slew limit, which no stage
after the route had checked, and one M4 marker between a patch of the
router and a VDD via, which the router had not reported. A fix stage
therefore follows the band stage:

1. Every net with a load pin (or its driver) over 85% of the slew limit
   (272 ps) at SS or FF has the loads over that target (all of them
   where the driver's own pin is over) split into groups that one buffer
   each serves. Loads within 10 um of the driver stay on it unless no
   other load is over. A group holds at most 24 loads, and its buffer
   stands between the group's centre and the driver, halfway at most and
   only so far that no load lies more than 30 um (Manhattan, to the pin)
   from it, clear of the core's edge and of every macro's halo. The
   fewest groups that k-means finds within those limits are taken. In
   run r34 one buffer at the centre of all loads served 55 loads spread
   over 108 um, which the flow's estimate read at 206 ps and sign-off at
   339 ps, since the far wire's resistance dominates. The smallest of
   ``BUFx4f``, ``BUFx6f``, ``BUFx8`` and ``BUFx12f`` (LVT) that brings its
   loads under 272 ps stays. The new nets and the driver's side are
   estimated again from placement after each trial (review Z39), and the
   others keep the band stage's extraction. A driver's side still over
   272 ps gets further passes, up to eight, in which the buffers of
   earlier passes are gathered in the same way under repeaters placed
   halfway toward the driver and within 60 um of them. A net over the
   target only at an output port is left and logged, and so is a net
   whose worst slew fell by less than 5% after its last buffers (a driver
   slow with any load) and every net still over after the last pass. After legalisation the stage prints
   how far each buffer moved and how far its loads lie, and stops if a
   buffer lies on a macro's halo.
2. A faster slew can take hold below zero, so where hold at FF is then
   under 2 ps, timing repair adds delay cells up to 4 ps (at most 0.1% of
   the cells).
3. The nets listed in ``flow/route_fix_nets.txt`` lose their wires. The
   list holds the nets that sign-off's routing check marked, with the run
   that found each.
4. The new cells are legalised with every other cell fixed, and the route
   and load sessions of the band stage run, from the guides with no net
   held, so every net is routed again and a marker such as r33's can
   reappear on any net (review Z38). A held route was tried in run r34:
   the 95 nets to route kept 35,678 near nets as routed nets and stood at
   5,441 violations at 70% of its first iteration with 44.6 GB in use, so
   it was stopped (review Z37).
5. On the new extraction the trim's threshold swaps run to a margin of
   6 ps of setup and 2 ps of hold instead of zero, under the trim's
   guards, and the stage reports the nets still over 320 ps and 272 ps.

Each route of the whole die from its guides took 45 minutes to an hour at
12 threads, and with one after route repair, the closing ECO, the band
stage and the fix stage, the flow took about 11 hours, longer than a
working session. So the route repair, the closing ECO and the band stage
now end after their incremental global route. Each saves its database with
the nets that it changed unwired, keeping their new guides, and passes on
the extraction that it read, so that every stage up to the fix stage times
the detailed route's extraction, with placement estimates for the nets that
have changed since. The fix stage routes those nets with its own, so the
die is routed once after the detailed route. The closing ECO then times on
estimates the hold buffers and useful-skew cells of route repair, which a
route had wired before. The band stage's hold repair to 12 ps, and the fix
stage's, which then takes the same margin wherever hold at FF is under it,
leave room for the one route. The trim then leaves hold misses to the band
stage's repair, since swaps path by path, each timed on the whole design,
took over an hour where delay cells take minutes. ``FLOW_ROUTE_EACH_STAGE=1`` on make's command line
restores a route in each stage, as in runs r31 to r34.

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

A reset clears every outstanding bit, so the block drops all completions from
before it. The host read engine must be reset with the block, and after a
reset it must take no request until its own reset has dropped its old reads.
If it took a request first, an old beat with the same tag would land in the
new read (counterexample M2 of the models). Old beats that it sends before
then are stale and are dropped, because a tag becomes outstanding only at
its handshake (section Read tags and host lists).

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
     - Margin, so that the gating and the reset distribution to about 26,000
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
it stitches them by location into 16 chains. The first synthesis has 26,348
flops, so a chain holds about 1,650, which at 100 MHz shifts in about
16.5 µs.

Yosys ties the ``SE`` pin of the gates it inserts low. In scan shift such a
gate would pass only the shift pulses in which its enable happens to be 1,
and the chains through it would shift out corrupted data. The scan script
therefore connects the ``SE`` pin of every ICG, found by its master, to
``scan_en``, and the CI scan check fails on any ICG whose ``SE`` is elsewhere.
No chain ends on the synchroniser's first stage, so that no ``scan_out`` pin
shows a flop that samples ``rst_n`` asynchronously.

Once the clock tree is built, each chain keeps its flops, but the flops on
one leaf net of the tree are shifted one after another. Launch and capture
then share the clock path down to the leaf, and within a leaf no shift path
misses hold. The leaves follow in the order of their first flop in the
stitch, and within a leaf the flops keep the stitch order. The synchroniser
pair moves as one. A chain still changes leaf some 350 times (5,688 changes
in all 16 chains in run r13), and where the two leaves lie apart in the
tree, hold repair buffers the shift path (review row T4).

The scan-shift mode has ``scan_en`` = 1 and ``test_mode`` = 1, with all ports
budgeted at 5.0 ns. A project script simulates a shift through all 16 chains
on the final netlist.

Floorplan
---------

The block is one flat level. The outline is a rectangle of 1.4 to 1, long
sides north and south, at 53% utilisation of the design frozen for layout.
It is fixed as numbers in the flow settings, so that a new synthesis or the
ECO revision moves neither the outline nor any pin. We derived it once from
the synthesis of the frozen RTL (run r14, third attempt): 22,630.5 µm\ :sup:`2`
of cells and macros (7,125 µm\ :sup:`2` of them macros) over 0.53 gives a
core of 42,699 µm\ :sup:`2`. With a margin of 1.08 µm round the core, a die
of 1.4 h by h has a core of (1.4 h - 2.16)(h - 2.16), which gives h = 176.6
µm. The core height is rounded to whole rows (0.27 µm) and its width to whole
sites (0.054 µm) at the same area:

.. list-table:: Outline
   :header-rows: 1

   * - Item
     - Value
   * - Core
     - 4,533 sites by 646 rows, 244.782 by 174.420 µm
   * - Die
     - 246.942 by 176.580 µm, 43,605 µm\ :sup:`2`, 1.3985 to 1
   * - Utilisation of the frozen design
     - 53.0% of the synthesis of 2e26247, 53.36% (22,780.7 µm\ :sup:`2`)
       of the frozen RTL with the change of review row T2

A later synthesis that moves the cell area by more than half a point from
53% fails the floorplan check, so the RTL with T2 leaves 61 µm\ :sup:`2` for
further changes (review row U6). The outline does not move with them, since
the ECO revision must keep it.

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
move the read-request pins to the same corner as their registers. Each
revision has a committed pin order, one row a port with its edge, layer and
place along the edge. The base's pin placement and the ECO script read them.
Both are generated from the rules above by the pin-order script, and the
ECO's order differs from the base's only in the 80 read-request pins, which
keep their order on the west edge from 2 µm up to a third of the die height. The macros
keep a halo of about 2 µm for tap cells and hold buffers, and the channels get
soft placement blockages where global routing shows crowding.

Global routing routes the tenth of the nets with the least slack first and
keeps them on the low-resistance layers. Without that, setup on the placed
database fell by about 240 ps from placement to global-route parasitics,
while wire length and layer use hardly changed (run r20). The west column of
macros (rings, contexts, region table) blocks M1 to M4, so routes across it
cross horizontally only on M6, and the first detailed-route iteration has its
densest violations in the ring channel and below it (run r20).

Power grid
----------

M1 and M2 carry the rails along the rows. M5 (vertical) and M6 (horizontal)
straps carry the supply down to them. Over each macro the M5 straps are
joined to the macro's M4 supply pins. M8 and M9 form the top mesh and carry
no signals, and the block's supply pins are the M9 straps. The M8 straps stay
below the width at which ASAP7 asks for two cuts (1.805 µm) and its 2.0 µm
maximum, and the strap pitches are multiples of the track pitch of each layer,
so that the via arrays (V7 at 78 nm, V8 at 114 nm cut pitch) land on the grid.
Signals route on M2 to M7, and the M7 landing pads of the power vias take
their share of M7 tracks.

The static drop must stay within 2% on each rail at the workload's power, with
each SRAM taken at 2 mW (13 macros, 26 mW). We share the 2% out as about
0.5% in the top mesh, 1% in the M5 and M6 straps and 0.5% in the rails and
their vias. The drop could not be computed before the first layout, which
measures it.

Run r11 measured 2.17% on VDD and 3.02% on VSS on its routed database, and
the two rails differed for a reason of construction, not load. The macro
grids' halo ended 7 nm short of the first VSS rail above the reorder-buffer
macros, so pdngen gave that rail no via stack along the macros, and it was
fed only from the channels, about 32 µm apart. The worst VDD points were the
reorder-buffer macros themselves, which draw about half of the block's power
(each is taken at its Liberty power plus the 2 mW) and of which five had no
full M7 pair over them at a 16 µm pitch. The macro grids now stop one row
inside the halo above and below each macro, and the M7 and M8 straps stand at
8 µm, half the M9 pitch. On the r11 database with the grid rebuilt, the same
analysis as the sign-off's reads 1.43% on VDD and 1.48% on VSS (an own
reproduction, not a sign-off run). The denser M7 straps take 15.9% of the M7
tracks, against 8.2% before, where global routing used about 8% for signals
(run r14). The worst points are then the row ends in the channels between the
reorder macros, where clock leaf buffers sit up to 5 µm from a via stack.

Timing budget
-------------

At SS (0.63 V, 100 C) the usable cycle is about 880 ps, after 30 ps of setup
uncertainty, 5% of derate on the logic and about 40 ps of derate on the
unshared part of a clock tree with about 540 ps of insertion delay. The fast corner is checked for hold with 8 ps of
uncertainty.

A macro read gives its data about 240 ps after its clock, which comes up to
40 ps early for the reorder macros and on time for the ring and context
macros. The data is therefore about 200 to 240 ps into the flops' cycle. Each wide
macro output is registered before any logic, and the reorder row register is
split per pair into the four channels to keep that wire short.

Each macro input needs about 55 ps of hold, and the fast corner adds 8 ps of
uncertainty. Without an early clock that means about 30 ps of delay buffering
on each macro input. With the reorder macros' lead of 40 ps the requirement
there drops to about 23 ps, which the launching flop's clock to output
(about 30 ps at FF) covers. The ring and context inputs (about 220 pins) take
the buffers, because their paths have no setup to give (review row T3).

The release loop is estimated at about 650 ps: current tag register, 32-to-1
``done`` lookup, credit and issue decision, next-row address, and the spread of
the address to eight macros across about 150 µm. The macro setup (55 ps) and
the early macro clock (40 ps) leave about 785 ps for it.

``cap_tready``, ``rdreq_ready`` and ``db_ready`` act in the same cycle, so
their paths run from the pin with 450, 400 and 450 ps of input delay. The
input delay counts from the mean register arrival, and a bank captures on
its own clock. The capsule bank's clock arrives about 90 ps before the mean
(450 to 464 ps against 553.5 ps at SS in run r16), so ``cap_tready`` keeps
about 430 ps for the input buffer, the select tree of the hold multiplexers
and their setup, and the path met it by -0.7 ps after the tree's repair
(review row U4). The capsule bank has 594 flip-flops, so the select tree
of ``cap_tready`` is four or five buffers deep. Their pins sit next to the
registers that they enable.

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
     - 550 ps
     - 550, then 450 ps
   * - Host read request
     - ``rdreq_*``
     - 400 ps
     - 500 ps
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
off the figures in the last column. The ECO budgets apply to every port of the
two interfaces, the ready signals included (``rdreq_ready`` as an input,
``cpl_ready`` as an output).

RTL freeze
~~~~~~~~~~

The RTL was first frozen at commit d3bf934, after the changes that
placement, the four-state reset simulation and the coverage build's random
run called for. One change followed, at commit 15d42e2: the walker clears a
slot's list result when it acts on it (review row S16, the freed-slot case of
the ``errors`` run, which hung the block on the RTL of d3bf934). The RTL of
15d42e2 is the frozen RTL. A later change to it names the report, review row
or failing test that needs it.

The one change since then answers review row T2. ``cap_tready`` drove the
enables of 89 leaf-gate copies whose clocks arrive about 140 ps ahead of the
registers, and its gating check failed at SS by about 100 ps. ``rdreq_ready``
and ``db_ready`` drove leaf-gate enables in the same way. Each ready now
selects a hold multiplexer at the data pins of its output bank, and the bank
has a clock gate of its own whose enable comes from registers only.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Unit
     - Bank behind the gate
     - Gate enable, besides the internal reset
   * - ``sqp_capsule``
     - Output register (``cap_tdata`` and sideband) and the accepted beat's
       last, queue pair and kind
     - Output valid, FIFO not empty, beat valid from the packer's last stage
   * - ``sqp_fetch``
     - Read-request register (address, length, tag) and the taken tag
     - Port and skid valid, data or list splitter active
   * - ``sqp_batcher``
     - Doorbell register (queue pair, count) and the taken doorbell's count
       and one-hot queue pair
     - Port and skid valid, pick valid

The ready still acts in the cycle in which it is sampled (review row S3), and
no bank is clocked while the block is idle. The skid registers load on a push
alone and keep their leaf gates. The capsule FIFO writes every arriving beat
at its write pointer, which only a push advances, so its entry enables carry
no ready either. Synthesis turns every flip-flop whose enable depends on a
ready back into a multiplexer flop before ``clockgate`` runs, and it stops if
any gate's enable still contains a ready. The frozen RTL is now that of
15d42e2 with this change. On it all twelve bench runs pass, coverage passes,
and the mutants are caught 30 of 30 and 19 of 20, with the same survivor as
before (the reset value of a slot's generation bit).

Two more changes answer a report of two defects on that RTL (review rows Z27
and Z28, and Z31 from the review of their mend). An exception
command is released while the fetch engine still issues its reads, and
``sqp_slots`` applied those issues to the freed slot by its index alone. They
raised the slot's count of outstanding tags and set its allocation-done flag,
and nothing took them off, so the next inline command in the slot never left
(at 32 tags), or the count wrapped to 0 and the slot was released before its
data had arrived (at 24 tags). A tag issue, a tag's data end and a stop now
count in a slot only while the slot is taken and of the same generation. One
generation bit is enough, because the release engine streams the exception
command until its last row, which comes after its last read is issued, so
the slot is taken at most once in the meantime. The second change is the
host-list reserve of section Read tags and host lists (commit c7ff23f). Before
it, a host list whose first read had a tag could wait for its second while a
command of ``NUM_TAGS`` or more reads held every other tag, and neither ever
left. The RTL of c7ff23f is the frozen RTL now. On it all twelve bench runs
pass (the ``tags`` cases among them), coverage reads 99.86% of lines and
99.54% of branches, and the mutants are caught 30 of 30 and 19 of 20, with the
same survivor. Synthesis gives 107,239 cells, and the floorplan's utilisation
is 53.39%.

Registered decisions
~~~~~~~~~~~~~~~~~~~~

Placement showed that the first RTL put long logic in front of wires that
cross the die. The decisions below were therefore moved into registers. None
of them changes a cycle table, the one-cycle release loop or the 8-cycle
keyed path.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - What is registered, and what stays the same
   * - ``sqp_order``, ``sqp_rob``
     - The release engine owns the reorder read port in every cycle of its row
       state, and the macros read the current row {tag, row} whether or not
       the row is issued. The port select and address come straight from
       registers. An unissued read is harmless, because the packer takes the
       macro output only in the cycle after an issued row item. The copy
       engine gets the port only while the engine is not in its row state,
       which at full rate still leaves it the header cycle.
   * - ``sqp_order``
     - The round-robin arbiter keeps the slots above the last grant as a
       registered mask instead of a pointer. The grant order is unchanged.
   * - ``sqp_sgl``
     - The copy engine's read enable leaves out the snoop compare, so a
       snooped one-row list also reads the macros, to no effect. While the
       copy engine is idle its 512-bit staging register takes every last
       completion beat, so its load enable is register state only.
   * - ``sqp_fetch``
     - An arriving stop or kill is compared with the command that the
       allocator serves next cycle, and the match is registered. The stop still
       acts one cycle after it arrives. The early-start exception is kept as a
       one-hot vector over the slots, set in the cycle after the allocator
       holds all ``NUM_TAGS`` tags, the same cycle in which the earlier flag and
       slot compare were true.
   * - ``sqp_fetch``
     - The root-gate enable (``tag_work``) is one OR of registered terms and
       port valids (any tag allocated, an active splitter, the walker's early
       warning, element and list valids, kill and stop). It ignores the frees
       and issues of the current cycle, so the gate stays open one cycle
       longer than it must.
   * - ``sqp_batcher``
     - The queue pair of each release, output acceptance and doorbell
       handshake is kept as a one-hot vector of 64 bits. Counts and holds
       change in the same cycles as before.
   * - ``sqp_slots``
     - The walker's rewrite of a slot's SGL1 and byte 1 reaches the entry
       register one cycle after the walker's step, with its metadata write. A
       slot cannot be ready before that write, so release is unchanged. An
       entry register is written whole unless its slot is being rewritten, and
       the allocation decode drives only the entry's clock-gate enable. The
       lowest free slot is also kept one-hot.
   * - ``sqp_cfg``, ``sqp_cmd_in``
     - A configuration packet's refusal is decided when the packet is taken.
       Each input FIFO entry keeps a configuration flag, decoded as the beat
       is taken, so the allocation sees no opcode compare.

ECO revision
------------

The top revision moves the host DMA arbiter west. The read-request bus then
moves to the lower third of the west edge, and the completion and
read-request budgets tighten to 550 and 500 ps. The ECO revision's port
budgets are set by its own constraints, where ``rdreq_ready`` takes 500 ps
of input delay and ``cpl_ready`` 550 ps of output delay. Since the change of
review row T2, ``rdreq_ready`` ends at the D pins of 86 flip-flops and at no
clock-gate enable. On the tree database of run r16 its path kept 50.8 ps at
400 ps, so -49.2 ps at 500 ps (review rows U1 and U5), because hold repair
had put a delay cell ahead of its fan-out. That path and the completion
inputs, which hold repair loaded the same way, are the ECO's to repair within
its 3%. The ECO is a script on the
routed base database. It moves those pins and repairs only their nets and
cones, while the RTL, macros, other pins and clock buffers and gates stay as
they are, and at most 3% of standard cells are added, resized or moved. Its
own sign-off configuration reports the disturbed share and the worst slack on
both tightened budgets.

The script times its repair on the base's extraction, with placement
estimates for the nets of the moved pins and buffers only: on estimates
alone it read +0.1 ps where the extracted wires gave -81.6 ps on the
completion inputs (run r28). Its changed nets are routed as the closing
ECO's are, from a DEF with the unchanged nets' wiring spliced back, and,
as there, no net is held, because a held route of run r28's 2,204 nets
stood at 1,853 violations against held wiring after five iterations. Any
net with M1 or M2 wiring over a new, moved or resized cell is routed again,
clock nets among them (59 in run r28), so the clock tree keeps its cells,
sizes and connections but not every wire (review Z15). Setup repair may turn
the completion paths' hold buffers into buffers of the same width, which
their setup at 550 ps needs, and hold repair then times both interfaces and
puts back the delay that hold needs (review Z14). On run r27's base it
turned 170 hold buffers into buffers, added 5 delay cells and left setup at
0.0 ps and hold at +12.8 ps before the route, with 286 cells disturbed
(0.23%). On run r29's base the routed revision missed its budgets at SS
by up to 36.6 ps (run r30, a probe on its own extraction), since nothing
repaired timing after legalization or after the route (review Z18). In
that run the repair and load sessions had also read the constraints
before the parasitics (review Z30), so the repair met budgets counted from
a reference register picked on unwired timing, and the load session read
-8.2 ps. Both sessions now read the constraints once the parasitics are
in, and after the load session the fix stage's threshold swaps run on the
revision's extraction with its constraints, to 6 ps of setup and 2 ps of
hold. They reach any data cell on a path below those margins, inside the
two interfaces' cones or not, because the route rewires the whole die,
and they leave every cell that drives a clock net as it is, since the
revision's frozen table compares each clock cell's master. A swap keeps
every wire and counts as a disturbed cell. Timing between legalization and
the route is still not judged, and what the swaps cannot recover stays a
miss. The revision's own checks also measure its SLVT share and idle
power, which the swaps move.

Verification plan
-----------------

A Python reference model gives the capsules, responses, reports and doorbells
for a command stream. The self-checking testbench is written from the
interface document independently of the RTL, keeps a scoreboard of its own,
and has a watchdog in each run. At the end of every run it drains the
doorbells and checks that the ``db_count`` values of each queue pair add up to
its accepted capsules, and it checks each doorbell against the capsules
accepted so far. Its runs are these.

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
       stated rate less 0.5 points (``offset_40``, ``offset_10``,
       ``write_256``, ``write_1k``, ``write_4k``, ``host_list``,
       ``alternate``, on four queue pairs), and ``one_qp``, 512-byte writes
       on one queue pair at *L* = 128, so that every eighth capsule rings its
       doorbell in the stream
   * - ``random``, seeds 1 and 2
     - Mixed traffic on several queue pairs (inline writes, inline and keyed
       host lists, keyed commands, commands without data, entry errors,
       completion errors, configuration reads), with back-pressure on every
       ready (``db_ready`` too) and out-of-order completions. Half the
       regions lie across a 4 GiB boundary with an odd length, and keyed
       buffers fall above, below and across that boundary, at the region's
       edges and one byte past them
   * - ``errors``
     - Every error code in table order, element checks, completion errors on
       list and data reads with the failed command's other pieces held past
       its report, a 33-request write that starts early (once good, then with
       a late completion error, which aborts it at a fill of 31 bytes), and
       40 1 KiB writes whose second tag fails
   * - ``config``
     - Configuration between two commands of one queue pair with the earlier
       one slow (region rewrite, disable, threshold change), error status,
       refused operations, and configuration of other queue pairs while one
       is slow
   * - ``doorbell``
     - ``db_ready`` held low across 40 capsules of one queue pair and five of
       another (exactly 16 and 5 must leave), ``db_ready`` at random with
       inline capsules, idle-timeout bounds at several values of *T* with
       ``cap_tready`` at 1, waiting doorbells of three queue pairs, and the
       idle doorbell of seven capsules while the eighth waits with
       ``cap_tready`` at 0
   * - ``r2``, then ``tags``
     - A host-list command followed by 16 entry-descriptor commands on one
       queue pair, with shuffled completions, in four rounds (one with a
       second queue pair of a keyed list and 16 1 KiB writes). Then, after
       a reset, the cases of review rows Z27 and Z28 at their reported
       cycles: a 35-read write that starts early followed by writes on its
       queue pair, one of which takes its old slot; the same with 22-read
       writes; a two-read host list against a 35-read write; and the case of
       review row Z31, a two-read list that arrives as the write's first
       read is taken, with a held queue pair's doorbell released 8 to 24
       requests into the write. The
       scoreboard checks that no capsule of fewer than ``NUM_TAGS`` reads
       starts before all its reads have completed, and a hang fails after
       20,000 cycles without output. ``make bench-tags24`` runs ``tags``
       and both ``random`` seeds with ``NUM_TAGS`` = 24.
   * - ``reset``
     - Resets of 8 and 20 cycles in mid-traffic, a command in the first
       cycle after each, stale completions once the traffic after each has
       drained, and stale beats for a tag on offer at ``rdreq_*``, for a
       write after a reset and then for every tag in turn
   * - ``idle``
     - Queue pairs configured, no commands, for idle power
   * - ``vectors``
     - Fixed cases with all beats given, among them the examples of the
       interface document and regions across 4 GiB boundaries (case 13,
       review row Z70). ``make bench-region-faults`` requires this run and
       both ``random`` seeds to fail on two one-bit slips of the region
       compare

The signoff command checks the testbench on the RTL and the netlists,
coverage (90% of lines and branches from RTL freeze), mutants, and the rest of
sign-off. A mutant that survives is answered with a better test.

Murphi models
~~~~~~~~~~~~~

The ordering protocol is model-checked in Murphi, with ``rumur``, at the
smallest size at which requests collide: two tags, two queue pairs and two or
three slots. There are two models. The message model follows read requests
and completions between the block and the host read engine, with failed and
stale completions and one reset, and treats a message that a state does not
expect as an error. The pipeline model follows the ordering unit cycle by
cycle: the queue-pair lists, the tag table (owner, started, list, link,
discard, done, error, at the host), the allocator, the request queue, the
completion register, the reorder rows as ghost identities, the release engine
with round robin and credits, the ring with its reservations, the copy engine,
the walker, the batcher and the doorbell register. Both check that a tag has
one owner, that a capsule carries its own data, the order within a queue pair
and freedom from deadlock.

``make model`` runs them outside CI. The verifier is compiled with
``-O2 -mcx16`` and runs with four threads (``MODEL_THREADS``) and a limit of
300 s for each run. A run of the design passes when no property fails, and a
run with a fault switch passes only when its counterexample appears. The last
full run used two threads and took about 13 minutes, and every run passed.
The state counts of the passing runs do not depend on the threads, but the
times do, and so does the number of states that a fault run explores before
its counterexample.

.. list-table::
   :header-rows: 1
   :widths: 27 6 37 14 10 6

   * - Run
     - Slots
     - Commands and inputs offered
     - Result
     - States
     - Time
   * - ``messages``
     - 3
     - 1 or 2 reads a command, 1 or 2 beats a read, completion errors, one
       reset
     - pass, with liveness
     - 1,186,639
     - 38 s
   * - ``messages_free_at_report``
     - 3
     - As above, tags freed when the report leaves
     - M1
     - < 5,000
     - < 1 s
   * - ``messages_engine_reset_late``
     - 3
     - As above, the engine takes a request before its own reset
     - M2
     - < 5,000
     - < 1 s
   * - ``messages_outstanding_at_allocation``
     - 3
     - As above, a tag outstanding from its allocation
     - M3
     - < 5,000
     - < 1 s
   * - ``ordering_inline``
     - 3
     - No data, failed at ingress, inline with 1 and 3 tags, completion
       errors, ``cap_tready`` stalls, up to 4 commands between idle points
     - pass, deadlock check
     - 4,199,416
     - 261 s
   * - ``ordering_inline_liveness``
     - 2
     - No data, inline with 1 and 3 tags, completion errors, no stalls
     - pass, with liveness
     - 202,622
     - 35 s
   * - ``ordering_lists``
     - 3
     - Inline with 1 tag, keyed list of 2, inline lists of 1 and 2
       elements, completion errors, up to 3 commands
     - pass, deadlock check
     - 210,589
     - 9 s
   * - ``ordering_doorbell``
     - 3
     - No data, inline with 1 tag, ``cap_tready`` and ``db_ready`` stalls, up
       to 5 commands
     - pass, deadlock check
     - 881,049
     - 81 s
   * - ``ordering_split_lists``
     - 3
     - Inline with 1, 2 and 3 tags, keyed and inline lists of two reads,
       completion errors, gaps in the element supply, up to 3 commands
     - pass, deadlock check
     - 654,201
     - 38 s
   * - ``ordering_split_lists_liveness``
     - 2
     - As above, without a command budget
     - pass, with liveness
     - 534,984
     - 152 s
   * - ``ordering_exception_fault``
     - 3
     - Inline with 1 and 2 tags, exception taken without all tags
     - O1, deadlock
     - < 10,000
     - < 1 s
   * - ``ordering_free_at_report``
     - 2
     - Inline with 1 and 2 tags, completion errors, tags freed at the report
     - O2
     - < 5,000
     - < 1 s
   * - ``ordering_list_reserve_fault``
     - 2
     - Inline with 2 tags, keyed list of two reads, gaps in the element
       supply, up to 2 commands, list reads taking the last free tag and
       data always first
     - O3, deadlock
     - < 5,000
     - < 1 s

No run of the design showed a fault of ownership, data, order or deadlock.
The stall of the doorbell run is reachable: a queue pair with a full batch
waiting and its count at the limit was seen with a command of that queue pair
waiting. Writing the models forced the decisions below. D1 and D2 rest on
counterexamples, because the other choice lets an old completion land in a
reused tag after a reset. D5, D6, D7 and D9 are same-cycle collisions that
the plan had left open. They were found while the pipeline model was
written, and the model passes with the choice shown.

.. list-table::
   :header-rows: 1
   :widths: 6 64 30

   * - Id
     - Decision
     - Stated in
   * - D1
     - A tag is outstanding for completions from its ``rdreq`` handshake,
       not from its allocation.
     - Read tags and host lists, and the interface document
   * - D2
     - After a reset the host read engine takes no request until its own
       reset has dropped its old reads.
     - Reset, and the interface document
   * - D3
     - The message model takes a beat for a tag that is not outstanding,
       outside the window after a reset, as an error of the host. The RTL
       drops it.
     - The models only
   * - D4
     - A beat after the ending beat of the same read is an error of the
       host.
     - The interface document (section Host reads and completions)
   * - D5
     - The tags of a released command no longer count as the slot's, because
       the slot is reused at once. The model marks them started at release,
       and the RTL keeps a generation bit for each slot.
     - Release engine
   * - D6
     - The link to an early-start command's next tag is never written into a
       tag that has been freed. The model lets the engine take the
       allocator's new tag directly, and the RTL issues a tag's last row only
       once its link is valid.
     - Release engine
   * - D7
     - A completion error stops the allocator at once, and the failed
       command's remaining tags are marked for discard when its report or
       abort is issued.
     - Release engine
   * - D8
     - The model counts a capsule for the doorbell at its release, or at its
       last row item for the early-start capsule, so an aborted capsule is
       never counted. The RTL counts at the acceptance of the last beat.
     - Doorbell batcher
   * - D9
     - A doorbell subtracts its count from the running count. A full batch
       stays pending until taken, and the queue pair stops when the next one
       is also full.
     - Doorbell batcher
   * - D10
     - Walker and allocator serve commands in acceptance order and skip
       failed ones. List reads go in acceptance order and take a tag only in
       a cycle in which the allocator takes none. A list tag is freed after
       its last descriptor is written. A failed list returns its ring room.
       The model's ring is circular and retires from its head, while the RTL
       frees areas out of order.
     - Read tags and host lists
   * - D11
     - The reorder read port serves the release engine, then the copy
       engine. The model's ring port serves the release engine, the walker,
       then the copy engine, and the RTL's the release engine, the copy
       engine, then the walker.
     - Memories
   * - D12
     - Round robin starts after the slot picked last. The ready condition
       does not count a completion still in its register. The request queue
       holds two entries, and the allocator adds one only while fewer than
       two are held.
     - Release engine, Read tags and host lists

Each counterexample is a testbench case, with the coverage below.

.. list-table::
   :header-rows: 1
   :widths: 6 50 44

   * - Id
     - Trace
     - Testbench
   * - M1, O2
     - A command of two reads fails on tag A. Its report frees A and B at
       once while B is still out, and B is issued again. B's late beat then
       lands in the new read, or arrives for a free tag.
     - ``errors``, the 1 KiB writes whose second tag fails, with the other
       tags held past the report while other commands follow
   * - M2
     - Tag B is out at the host when the block is reset. After the reset a
       new command gets B, the engine takes the request before it has
       dropped its old read, and the old beat lands in the new read.
     - ``reset`` covers the legal side: its host model drops its reads when
       the reset starts, and stale beats follow each reset. The faulty order
       is outside the contract (D2).
   * - M3
     - As M2, but the old beat for B arrives after B has been allocated again
       and before the host has taken the request.
     - ``reset``, a stale beat for the tag of a write after a reset while
       the tag waits at ``rdreq_*``, then one for every tag in turn
   * - O1
     - Two commands of queue pair 0 hold both tags and wait for their data.
       Queue pair 1's command heads its queue pair as the allocator's command
       with no tag, and with the fault it is released. The engine then waits
       for its tags, which only the engine can free.
     - ``rates`` case ``write_4k``. In its steady state each 4 KiB write heads
       its queue pair as the allocator's command while the two writes before
       it, on other queue pairs, hold the tags. With the fault the run would
       stop at its watchdog. The fault has not been injected into the
       RTL.
   * - O3
     - A write of two reads takes tag 0 for its first read. Its second read
       is held back, as when its element is late, so a keyed list's first
       read of two takes tag 1, the last free one. The write needs a second tag to finish or to start early,
       and the list needs one for its second read and frees its own only
       after its copy, so neither moves.
     - ``tags``, the two-read list against a 35-read write (review row Z28)
       and the list that arrives as the write's first read is taken (Z31).
       Both fail on the RTL before their mends.

What each model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~

The message model has two tags, two queue pairs, three slots, one or two reads
a command, one or two beats a read and one reset. A capsule leaves only with
all its data, since early start is in the pipeline model, and the order within
a queue pair holds by construction there.

The pipeline model leaves out or cuts down the following.

* Bytes. There is no byte packing, bubble item or keep bit, and there is one
  reorder row and one completion beat a tag (multi-beat reads are in the
  message model).
* Read-request back-pressure. ``rdreq_ready`` is always 1. Its stall is in
  the model, but no run with it was found that finishes within five
  minutes.
* The packer's two stages after issue, folded into an output queue of two
  beats, so the credit limit is 2 rather than 6.
* Ingress. A command is in its slot the cycle after acceptance, and there are
  no configuration packets, region match or element checks. One failed
  command kind stands for every error known at ingress.
* The batch is 2 rather than 8, the idle doorbell may ring in any cycle in
  which it is allowed, and the count is taken at release rather than at
  last-beat acceptance. The doorbell run has no completion errors, so the
  abort and the count are never checked together.
* Resets, which are in the message model only.
* Host lists of two reads carry two descriptors, one in each read's row,
  while the RTL reads a list of up to 16 elements in two reads when it does
  not fit in four aligned beats. A failed list of two reads is reported once
  its second read has been issued, while the RTL reports it when the copy
  engine reaches it. A gap in the element supply can hold back any data read and stands for
  the walker falling behind without modelling why. The model therefore finds
  the deadlocks of review rows Z28 and Z31 at two tags, but not the release
  points at which the RTL reaches them, which the testbench's ``tags`` cases
  give.
* No run has every command kind. Each three-slot run of the design offers a
  budget of 3 to 5 commands between idle points, so it covers every
  interleaving of that many commands in flight, and the two-slot liveness
  runs have no budget.
* Liveness. Its proof took over five minutes at three slots, so the
  three-slot runs use the deadlock check (a state that every input leaves
  unchanged). Liveness is proved on the inline mix and on the mix of lists of
  two reads at two slots, and on the message model. A first liveness run at
  two slots that also offered failed commands and ``cap_tready`` stalls did
  not finish within the limit and was cut down to the inline mix. No
  property bounds a wait, so a starvation such as case S6 of the
  Quinault-SQP design review is not checked.

Open items
~~~~~~~~~~

* Route repair, the closing ECO, the trim, the band stage and the fix stage
  change clock arrivals after they have read the constraints, so within a session the port
  budgets keep counting from the reference register picked before the change.
  Sign-off reads the constraints on the final layout, so those sessions'
  figures are guides, and no run has measured how far they differ.
* The ``tags`` cases compete a host list of two reads with a command of 35
  reads (review row Z28), but no model property bounds the exception
  command's wait.
* The pipeline model counts for the doorbell at release, not at last-beat
  acceptance as built, and never combines the doorbell with completion
  errors. It also resolves D6, D10 and D11 differently from the RTL, so the
  RTL's link wait, ring areas and ring port order are not model-checked.
