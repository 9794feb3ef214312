Quinault-SQP interface
======================

Quinault-SQP takes NVMe submission entries from the host side of the NIC,
one 64-byte entry per beat on a command stream tagged with one of 64 queue
pairs, and sends NVMe-oF command capsules to the RDMA transport. Small writes
have their data read from host memory over a read-request channel and packed
behind the entry. Other transfers leave as keyed descriptors that point
the target at host memory. Configuration packets travel on the command stream
and are answered on the output stream. A doorbell tells the transport about
new work requests, eight at a time or after an idle timeout.

This document gives everything that can be seen at the ports, and a testbench
and a reference model can be written from it. The structure behind
the ports is described in the Quinault-SQP specification.

Conventions
-----------

Byte *i* of a 512-bit beat is bits [8i+7:8i]. Multi-byte fields are little
endian. A cycle is one period of ``clk``. ``NUM_TAGS`` is the number of read
tags (32 planned, 24 to 32 allowed). The host latency *L* of a read request is
the number of cycles from its ``rdreq`` handshake to the first beat of its
completion.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 71

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Clock, 1.0 GHz in functional mode, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - Asynchronous reset, active low, synchronised inside
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - Test mode, bypasses the reset synchroniser, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs (tied to 0 in the RTL, connected when the chains are
       stitched after placement)
   * - ``cmd_tvalid``
     - in
     - 1
     - Command beat valid
   * - ``cmd_tready``
     - out
     - 1
     - Command beat accepted (flip-flop output)
   * - ``cmd_tdata``
     - in
     - 512
     - One submission entry or configuration packet
   * - ``cmd_tdest``
     - in
     - 6
     - Queue pair
   * - ``rdreq_valid``
     - out
     - 1
     - Host read request valid
   * - ``rdreq_ready``
     - in
     - 1
     - Host read request taken (acts in the same cycle)
   * - ``rdreq_addr``
     - out
     - 64
     - Address of the first byte
   * - ``rdreq_len``
     - out
     - 9
     - Length in bytes, 1 to 256
   * - ``rdreq_tag``
     - out
     - 5
     - Tag, 0 to ``NUM_TAGS`` - 1
   * - ``cpl_valid``
     - in
     - 1
     - Completion beat valid
   * - ``cpl_ready``
     - out
     - 1
     - Completion beat accepted (flip-flop output)
   * - ``cpl_data``
     - in
     - 512
     - One aligned 64-byte host beat
   * - ``cpl_tag``
     - in
     - 5
     - Tag
   * - ``cpl_last``
     - in
     - 1
     - Last beat of the tag
   * - ``cpl_err``
     - in
     - 1
     - Error, ends the tag and its data is ignored
   * - ``cap_tvalid``
     - out
     - 1
     - Output beat valid
   * - ``cap_tready``
     - in
     - 1
     - Output beat taken (acts in the same cycle)
   * - ``cap_tdata``
     - out
     - 512
     - Output beat
   * - ``cap_tkeep``
     - out
     - 64
     - Byte enables
   * - ``cap_tlast``
     - out
     - 1
     - Last beat of a capsule, response or report
   * - ``cap_tdest``
     - out
     - 6
     - Queue pair
   * - ``cap_tuser``
     - out
     - 2
     - 0 capsule, 1 configuration response, 2 error report, 3 abort
   * - ``db_valid``
     - out
     - 1
     - Doorbell valid
   * - ``db_ready``
     - in
     - 1
     - Doorbell taken (acts in the same cycle)
   * - ``db_qp``
     - out
     - 6
     - Queue pair
   * - ``db_count``
     - out
     - 4
     - Work requests announced, 1 to 8

Every input and output is registered at the port, with three exceptions.
``cap_tready``, ``rdreq_ready`` and ``db_ready`` act in the cycle in which
they are sampled. A transfer happens in each cycle where valid and ready are
both 1, as in AXI4-Stream. ``cmd_tready`` and ``cpl_ready`` are
outputs of flip-flops and do not depend on ``cmd_tvalid`` or ``cpl_valid`` in
the same cycle.

Once ``cap_tvalid``, ``rdreq_valid`` or ``db_valid`` is 1, it stays 1 and its
payload stays unchanged until the transfer happens, unless a reset intervenes.
The command source must hold ``cmd_tvalid`` and its payload in the same way.
The completion stream never waits, because ``cpl_ready`` is 1 whenever the
block is out of reset.

Reset
-----

``rst_n`` is asynchronous and active low. It passes a two-flop synchroniser
whose output is the synchronous reset of the block. With
``test_mode`` = 1 the synchroniser is bypassed and ``rst_n`` acts directly.
A reset must hold ``rst_n`` low for at least 8 cycles of ``clk``. The
Quinault-SQP specification (section Reset) derives this length.

Within 4 cycles after ``rst_n`` falls, and for as long as the internal reset
is asserted, ``cmd_tready``, ``cpl_ready``, ``cap_tvalid``, ``rdreq_valid``
and ``db_valid`` are 0, and no port accepts or offers a transfer. After
``rst_n`` rises, ``cmd_tready`` and ``cpl_ready`` rise within 4 cycles, never
before the internal reset has fallen. A ``cmd_tvalid`` presented in the first
cycle after ``rst_n`` rises is held by its source until ``cmd_tready`` is 1
and is then accepted normally.

The sideband outputs ``cap_tkeep``, ``cap_tlast``, ``cap_tdest`` and
``cap_tuser`` are 0 from the internal reset until the first capsule beat is
offered. ``cap_tdata`` and the read-request and doorbell data fields are
undefined while their valid is 0.

A reset clears the queue-pair enables, region valid bits and error seen bits,
all tags, slots, work-request counts and doorbells, and sets the idle timeout
to 128. The contents of the context and region memories are not
cleared, and the threshold of a queue pair and the fields of a region are
undefined until they are written. After a reset no tag is outstanding, so
every completion from before the reset is accepted and dropped. The host read
engine must be reset with this block, and after a reset it must take no
request until its own reset has dropped all its old reads. Old beats that it
sends before that are dropped, because a tag becomes outstanding only at its
``rdreq`` handshake. If the engine took a new request first, an old beat with
the same tag would land in the new read.

.. admonition:: Chosen behaviour

   In the cycles between the fall of ``rst_n`` and the internal reset the
   ports still work, and whatever they transfer then is lost with the rest of
   the state. A capsule that is cut off by a reset ends without
   ``cap_tlast``, and work requests whose doorbell had not been taken are
   never announced. The transport must therefore be reset together with
   this block, or discard an unfinished capsule as it does after an abort.

Command beat
------------

Each ``cmd_tdata`` beat is one NVMe submission entry. ``cmd_tdest`` selects
the queue pair.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Bytes
     - Field
     - Use
   * - 0
     - Opcode
     - 0x7F is a configuration packet. Bits [1:0] give the data direction:
       00 none, 01 host to controller (write), 10 controller to host (read),
       11 bidirectional (an error).
   * - 1
     - FUSE [1:0], PSDT [7:6]
     - PSDT 00 is PRP (an error for a data command), 01 and 10 are SGL, 11 is
       reserved (an error for a data command).
   * - 2-3
     - CID
     - Command identifier, copied into an error report
   * - 4-23
     - NSID, reserved, MPTR
     - Passed through unchanged
   * - 24-39
     - SGL1
     - Bytes 24-31 address, 32-35 length, 36-38 reserved, 39 identifier
       (type [7:4], subtype [3:0])
   * - 40-63
     - Command dwords 10 to 15
     - Passed through unchanged

The SGL1 identifier selects where the elements of the command are.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Identifier
     - Meaning
   * - 0x00
     - Data block (address). The descriptor in the entry is the only element
       (address, length).
   * - 0x30
     - Last segment (address). A host scatter list of length/16 elements at
       the address. The length must be a multiple of 16 from 16 to 256, and
       the address a multiple of 16.
   * - type 2, any subtype
     - Chained segment, an error
   * - anything else
     - Invalid, an error

An element of a host scatter list is a 16-byte SGL descriptor with the same
layout: bytes 0-7 address, 8-11 length, 12-14 reserved and 15 identifier.
Each element must have identifier 0x00. Type 2 or 3 is a chained segment, and
any other identifier is invalid. An element of length 0 is invalid too, and
this includes the descriptor in the entry. The total length of a command is
the sum of its element lengths. Reserved bytes (36-38 of SGL1, 12-14 of an
element) are not checked.

.. admonition:: Chosen behaviour

   The total length adds the length fields (bytes 8-11) of all elements of
   the list, whatever their identifiers. The total decides whether a write is
   inline or keyed, and with it which element check fails first.

Outcome of a command
--------------------

A command without data (direction 00) leaves as its entry alone, as one
unchanged beat with ``cap_tuser`` = 0. No SGL check applies to it, but the
queue-pair enable check does.

A write (direction 01) whose total length is at or under the queue pair's
threshold is inline. Its data is read from the host and packed behind the
entry. Any other data command, which is a read or a write over the threshold,
is keyed. Threshold 0 makes every write keyed. A keyed command with one
element carries a keyed data block descriptor in SGL1. A keyed command with 2
to 16 elements (a host list) carries a last-segment descriptor in SGL1 and is
followed by one keyed descriptor for each element, four to a beat.

Region match applies to keyed commands only. An element [a, a+l) lies in
region r when region r is valid and base\ :sub:`r` <= a and
a + l <= base\ :sub:`r` + length\ :sub:`r`, in exact arithmetic without
wrap-around. The lowest matching index wins and gives the remote key. An
element that matches no region is an error.

Capsule
-------

Beat 0 of a capsule (``cap_tuser`` = 0) is the entry with SGL1 and the PSDT
bits rewritten as in the table. All other bytes are copied unchanged, and a
command without data is not changed at all.

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 30

   * - Bytes
     - Inline
     - Keyed, one element
     - Keyed, *n* = 2 to 16 elements
   * - 1, bits [7:6]
     - 01
     - 01
     - 01
   * - 24-31
     - 0
     - Address
     - 0
   * - 32-35
     - Total length
     - Length[23:0] in bytes 32-34, key[7:0] in byte 35
     - 16 *n*
   * - 36-38
     - 0
     - Key[31:8]
     - 0
   * - 39
     - 0x01 (data block, offset)
     - 0x40 (keyed data block)
     - 0x31 (last segment, offset)
   * - Beats after beat 0
     - ceil(total/64) data beats
     - None
     - ceil(*n*/4) descriptor beats

Inline data follows the header as the bytes of the elements in order, packed
with no gap. For a keyed command with *n* elements, descriptor *j* (0-based) is
placed in beat 1 + floor(*j*/4), bytes 16(*j* mod 4) to 16(*j* mod 4) + 15.

.. list-table:: Keyed data block descriptor
   :header-rows: 1
   :widths: 20 80

   * - Bytes
     - Field
   * - 0-7
     - Address of the element
   * - 8-10
     - Length[23:0] of the element
   * - 11-14
     - Remote key of the matching region
   * - 15
     - 0x40

``cap_tkeep`` is all ones on every beat except the last data or descriptor
beat. There the low (total mod 64) bytes are set, or all 64 when the total is
a multiple of 64, and for descriptors the low 16 (*n* mod 4) bytes, or all 64
when *n* is a multiple of 4. Bytes whose ``cap_tkeep`` bit is 0 are 0.
``cap_tlast`` is 1 on the last beat and ``cap_tdest`` is the queue pair on
every beat.

As an example, a read whose SGL1 points at a host list of five elements, all
inside region 2 of its queue pair and in no lower region, leaves as three
beats. Beat 0 has bytes
24-31 = 0, bytes 32-35 = 80, bytes 36-38 = 0 and byte 39 = 0x31. Beat 1
carries descriptors 0 to 3 with ``cap_tkeep`` all ones. Beat 2 carries
descriptor 4 in bytes 0-15, with only those 16 bytes kept, and ``cap_tlast``.
Each descriptor has the element's address and length and region 2's key.

The beats of one capsule are contiguous on the output. No other capsule,
response or report comes between them. ``cap_tvalid`` may still fall for some
cycles inside a capsule while the block waits for data or lines up bytes.

Errors
------

A command that fails a check leaves as an error report in place of its
capsule, in its queue pair's order. The first matching row of the table gives
the code.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Code
     - Name
     - When
   * - 0x01
     - disabled
     - The queue pair's enable is 0 when the entry is accepted (any opcode
       but 0x7F)
   * - 0x02
     - direction
     - Opcode[1:0] = 11
   * - 0x03
     - PRP
     - Data command with PSDT = 00
   * - 0x04
     - chained
     - SGL1 of type 2, or an element of the host list of type 2 or 3
   * - 0x05
     - invalid SGL
     - Data command with PSDT = 11. SGL1 identifier not 0x00, 0x30 or
       type 2. A host list whose length is 0, over 256 or not a multiple of
       16, or whose address is not a multiple of 16. An element whose
       identifier is not 0x00 (and not type 2 or 3), or whose length is 0.
   * - 0x06
     - completion
     - ``cpl_err`` on any read of the command (host list or data)
   * - 0x07
     - too long
     - Keyed command with an element longer than 2\ :sup:`24` - 1 bytes
   * - 0x08
     - region miss
     - Keyed command with an element in no valid region

The element checks (0x04 and 0x05 on elements, 0x07 and 0x08) are made
element by element in list order, and the first failing element decides. For
one element, 0x07 is checked before 0x08. The checks on the host list as a
whole (0x05 on its length or address) come before any element check. A
``cpl_err`` on the list read gives 0x06 before any element check, since the
elements are then unknown. For an inline command, 0x06 on its data can only
come after all element checks have passed.

.. list-table:: Error report (one beat, ``cap_tuser`` = 2, ``cap_tlast`` = 1, ``cap_tkeep`` all ones, ``cap_tdest`` = queue pair)
   :header-rows: 1
   :widths: 15 85

   * - Bytes
     - Field
   * - 0
     - Opcode of the command
   * - 1
     - 0
   * - 2-3
     - CID of the command
   * - 4
     - Error code
   * - 5
     - Index (0-based) of the failing element for an element check of a host
       list, else 0
   * - 6-63
     - 0

Normally a command's error is known before its capsule starts. The one
exception is a large inline write that starts early (see Order and
resources). When such a capsule has started and a completion of the command
then carries ``cpl_err``, the capsule ends with an abort beat and the error
report follows in the queue pair's order. The beats before the abort are the
complete beats of the capsule, as for a good capsule. Bytes that have not yet
filled a beat are discarded, so the abort beat carries none of them and the
report that follows is one whole beat. The transport discards the whole
capsule.

.. list-table:: Abort beat (one beat)
   :header-rows: 1
   :widths: 30 70

   * - Signal
     - Value
   * - ``cap_tuser``
     - 3
   * - ``cap_tlast``
     - 1
   * - ``cap_tkeep``
     - 0
   * - ``cap_tdata``
     - 0
   * - ``cap_tdest``
     - Queue pair of the capsule

Host reads and completions
--------------------------

Each element of an inline command, and each host scatter list, is split into
read requests. A request starts at the next unread byte *a* and ends at the
earlier of the element's end and floor(*a*/64) 64 + 256. A request therefore
covers at most four aligned 64-byte beats and at most 256 bytes.
``rdreq_addr`` is *a* and ``rdreq_len`` the request's length. A 256-byte host
list at a 16-byte offset, for instance, takes two requests. Keyed commands
read only their host list, never their data.

The requests of one command are issued in element and address order.
Commands are served one at a time in acceptance order, and each gets all its
tags before the next gets any. Host-list reads are issued in acceptance order
and may go ahead of the data reads of earlier commands, but a list read takes
a tag only in a cycle in which no data request is issued. When a freed tag
could serve either, the data request gets it, with one exception for a host
list that needs two reads. Its first read is issued only while at least two
tags are free, and once it has been, a data request is issued only while at
least two tags are free, so the last free tag goes to the list's second read.
Tags come free at events inside the block, so the order between list reads
and data reads is not specified. Each of the two streams keeps its own order.
Once a completion of a command carries ``cpl_err``, the command's later reads
stop within a few cycles. Which of them are still issued is not specified,
and the host completes each one that is, as for any other read.

Completion beat *k* of a request (*a*, *l*) carries the host bytes from
floor(*a*/64) 64 + 64 *k* on, 64 of them. A request has
ceil((*a* mod 64 + *l*)/64) beats, which come in order, the last one with
``cpl_last`` = 1. Bytes outside the request are ignored. Beats of different
tags may interleave freely. A beat with ``cpl_err`` = 1 ends its tag and no
further beat of that tag may follow.

A tag is never issued again while it is outstanding, which is from its
``rdreq`` handshake to the beat with ``cpl_last`` or ``cpl_err``. A beat for a
tag that is on offer at ``rdreq_*`` but not yet taken is therefore stale and
is dropped. ``rdreq_tag`` is always below ``NUM_TAGS``. Which free tag is used
is not specified.

.. admonition:: Chosen behaviour

   The first beat of a completion must come no earlier than the cycle after
   its request's ``rdreq`` handshake, which makes *L* at least 1. A host
   that sends more beats than a request covers, or ends it early, breaks the
   contract. The extra beats never reach another tag's rows, so other tags'
   data stays intact, and the capsule of that command carries undefined
   bytes.

Example
~~~~~~~

Take a 512-byte inline write whose entry descriptor points at host address
0x1_0000_0010, on a queue pair with threshold 512 or more. The buffer is
split into three requests, because a request ends at the fourth aligned
beat after its start.

.. list-table::
   :header-rows: 1
   :widths: 12 20 12 20 36

   * - Request
     - ``rdreq_addr``
     - ``rdreq_len``
     - Beats
     - Host bytes carried
   * - 0
     - 0x1_0000_0010
     - 240
     - 4
     - 0x1_0000_0000 to 0x1_0000_00FF, first 16 ignored
   * - 1
     - 0x1_0000_0100
     - 256
     - 4
     - 0x1_0000_0100 to 0x1_0000_01FF
   * - 2
     - 0x1_0000_0200
     - 16
     - 1
     - 0x1_0000_0200 to 0x1_0000_023F, last 48 ignored

The host returns nine completion beats under three tags, the fourth beat of
request 0, the fourth of request 1 and the only beat of request 2 with
``cpl_last``. The capsule has nine beats. Beat 0 is the entry with PSDT 01,
bytes 24-31 = 0, bytes 32-35 = 0x200, bytes 36-38 = 0 and byte 39 = 0x01.
Beat *j* for *j* = 1 to 8 carries buffer bytes 64(*j* - 1) to 64 *j* - 1,
which are host bytes 0x1_0000_0010 + 64(*j* - 1) on. All nine beats have
``cap_tkeep`` all ones, and beat 8 has ``cap_tlast``.

Configuration packet
--------------------

A command beat with opcode 0x7F is a configuration packet for the queue pair
in ``cmd_tdest``. It reads or writes one register group and is answered by one
response beat on the output stream.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bytes
     - Field
   * - 0
     - 0x7F
   * - 1
     - Operation: 0x00 read QP context, 0x01 write QP context, 0x02 read
       region, 0x03 write region, 0x04 read global, 0x05 write global
   * - 2-3
     - Tag, echoed in the response
   * - 4
     - Region index in bits [1:0] (region operations)
   * - 8-31
     - Payload, laid out as in the next table
   * - all others
     - Ignored

The payload has the same layout in the packet and in the response.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Group
     - Bytes
     - Field
   * - QP context
     - 8
     - Bit 0 enable
   * -
     - 10-11
     - Threshold, 0 to 4096. A larger value in bytes 10-11 is refused.
   * -
     - 16-17
     - Response only: CID of the queue pair's last error report
   * -
     - 18
     - Response only: code of that report
   * -
     - 19
     - Response only: bit 0 is 1 if an error report has left since the last
       context write or reset. When it is 0, bytes 16-19 are 0.
   * - Region
     - 8-15
     - Base
   * -
     - 16-19
     - Length
   * -
     - 20-23
     - Remote key
   * -
     - 24
     - Bit 0 valid
   * - Global
     - 8-9
     - Idle timeout *T*, 1 to 65535

Payload bits that the table does not list are ignored, and 0 in the response.

.. list-table:: Configuration response (one beat, ``cap_tuser`` = 1, ``cap_tlast`` = 1, ``cap_tkeep`` all ones, ``cap_tdest`` = queue pair)
   :header-rows: 1
   :widths: 15 85

   * - Bytes
     - Field
   * - 0
     - 0x7F
   * - 1
     - Operation
   * - 2-3
     - Tag
   * - 4
     - Status: 0 done, 1 refused
   * - 8-31
     - The register group after the operation, all 0 for a refused operation
   * - all others
     - 0

An operation is refused when its code is unknown, when it writes a threshold
over 4096 or when it writes *T* = 0. A refused write changes nothing. A region
written with length 0 and valid 1 is accepted and matches nothing.

Registers
---------

The registers are reached only through configuration packets.

.. list-table::
   :header-rows: 1
   :widths: 20 14 10 18 38

   * - Register
     - Instances
     - Bits
     - Reset value
     - Use
   * - Enable
     - 64, one per queue pair
     - 1
     - 0
     - Checked when an entry is accepted
   * - Threshold
     - 64
     - 13
     - undefined
     - Inline limit in bytes, 0 to 4096
   * - Error status
     - 64
     - CID 16, code 8, seen 1
     - seen 0
     - Set when an error report leaves, cleared by a context write
   * - Region base
     - 256, four per queue pair
     - 64
     - undefined
     -
   * - Region length
     - 256
     - 32
     - undefined
     -
   * - Region key
     - 256
     - 32
     - undefined
     -
   * - Region valid
     - 256
     - 1
     - 0
     -
   * - Idle timeout *T*
     - 1, global
     - 16
     - 128
     - Cycles, 1 to 65535

Doorbell
--------

.. list-table:: Doorbell (one transfer on ``db_*``)
   :header-rows: 1
   :widths: 20 80

   * - Signal
     - Value
   * - ``db_qp``
     - Queue pair whose work requests are announced
   * - ``db_count``
     - Number of work requests announced, 1 to 8

A work request is a capsule (``cap_tuser`` = 0) that ends without an abort.
Error reports, responses and aborted capsules are not counted. Each queue pair
counts a work request when the last beat of its capsule is accepted, so no
doorbell announces a capsule whose last beat has not been accepted, and an
aborted capsule never enters a count. When the count of a queue pair reaches
8, the doorbell (queue pair, 8) rings and the count drops by 8.

A queue pair whose count is 1 to 7 falls due for an idle doorbell once it
has released no capsule and had no last beat (or abort beat) accepted for
between *T* and 2\ *T* cycles. This also happens while a later capsule of the
queue pair has been released and is still waiting at the output, so a
transport that takes capsule beats only after their doorbell cannot lock up
with the block. The doorbell is rung in a later cycle, which can be much
later while other doorbells wait at ``db_*``, and its count is taken when it
is rung. The count can therefore include capsules whose last beat was
accepted after the queue pair fell due.

A capsule is released when the block commits to sending it, a few cycles
before its first beat is offered, and every released capsule is sent. A queue
pair releases no further capsule while sixteen of its capsules are released
but not yet announced by a doorbell that has been taken. That is one full
doorbell waiting and a second batch complete or under way, so ``db_count``
never exceeds 8. When ``db_ready`` is held low from a point at which all its
capsules have been announced, a queue pair sends exactly sixteen capsules and
then stops. An aborted capsule leaves the sixteen when its abort
beat is accepted, and error reports are never held.

The order of doorbells across queue pairs is free. The doorbells of one queue
pair leave in the order in which their counts were taken. Once traffic has
stopped for 2\ *T* + 16 cycles, the ``db_count`` values of a queue pair add up
to its work requests.

A testbench may check these bounds on the idle doorbell, counted from the
last beat of the last capsule that had been accepted when the queue pair fell
due. The doorbell comes no earlier than *T* cycles after that beat. It comes
no later than 2\ *T* + 16 cycles after that beat, when ``db_ready`` is 1, no
other capsule of the queue pair is under way and no other doorbell is
waiting. Each doorbell that leaves ahead of it can add one cycle.

For example, let ``db_ready`` be low with doorbells of two other queue pairs
waiting, and let queue pair 4 fall due with three capsules. A fourth capsule
whose last beat is accepted before that doorbell is rung joins it, and
(4, 4) is offered soon after ``db_ready`` rises, which can be well under *T*
cycles after the fourth capsule's last beat.

A new *T* applies at once, and a count that is open at the change keeps the
idle time that it has already counted. Its doorbell then comes no earlier
than the smaller of the two values of *T* after the beat above, and, under
the same conditions, no later than 2\ *T* + 16 cycles after the change, *T*
being the new value. The change is made before the packet's response is
offered.

Order and resources
-------------------

Within one queue pair, capsules and error reports leave in command acceptance
order. Across queue pairs the order is free. The table gives the outcome
wherever two requests can meet on one address or resource.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Resource
     - Outcome
   * - Tags
     - A tag is unique among outstanding requests. It is used again only
       after the last reorder row of its data has been read, or, for a failed
       command, after its completion has ended. A failed command's tags are
       freed without a read, each once its own completion has ended, and its
       report may leave before that. When a tag is freed while a data request
       and a host-list read both wait for one, the data request gets it,
       unless it is the last free tag and the list's first read has been
       issued (section Host reads and completions).
   * - Reorder-buffer rows
     - Every completion beat of an outstanding tag is taken in the cycle it
       arrives and lands in that tag's rows. Completions of different tags
       never meet. A tag's rows are read only after its last beat has
       been written.
   * - Stale completions
     - A completion whose tag is not outstanding is accepted and dropped. This
       includes a tag that is on offer at ``rdreq_*`` and not yet taken.
   * - Tags across commands
     - A capsule takes the output only when all its data has arrived, with
       one exception. The command that the allocator is serving may start
       before all its data has arrived, but only when it heads its queue pair
       and holds all ``NUM_TAGS`` tags. It then reuses the tags that it
       frees, and a command that needs more requests than there are tags
       (a 4 KiB write of 16 unaligned elements can need 35) still completes.
       Until then it waits without the output, because the other holders can
       finish and free their tags.
   * - Descriptor ring
     - A host-list read is issued only when there is room for its
       descriptors in the ring, and a list read may wait for it. Its
       completion never waits.
   * - Context and region memories under configuration
     - A packet is applied once every earlier command has been released
       (section Doorbell), whether or not its beats have been taken at
       ``cap_*``, and its response leaves before any output of a later
       command. After the packet is accepted at most one more beat is
       accepted before ``cmd_tready`` falls, and that beat is held until the
       packet has applied. Every command accepted before the packet sees the
       old values and each later one the new values.
   * - Doorbell back-pressure
     - A queue pair held by its doorbell stops releasing capsules. Other queue
       pairs are not stalled by it, except in the cases of the note below.
       The hold applies to capsules only, so an error report at the head of
       the held queue pair still leaves.
   * - Doorbells across queue pairs
     - The order is free. The doorbells of one queue pair keep the order of
       their counts.
   * - Output across queue pairs
     - The order is free, but capsules never interleave, and a configuration
       response keeps its place in the command order of the whole stream.

.. admonition:: Chosen behaviour

   Slots, tags and the descriptor ring are common to all queue pairs. The
   commands of a queue pair that is held by its doorbell keep their slots and
   tags, and its keyed host lists keep their room in the ring until they are
   released. If the host keeps sending to that queue pair, ``cmd_tready`` and
   tag allocation wait for everyone once the slots, the tags or the ring's
   room for 16 host lists run out. With the ring full, a host list of any
   other queue pair waits for room, and every later inline or host-list
   command waits behind it in acceptance order until the doorbell is taken.
   Other queue pairs are independent only while none of this has happened.

   One command can be enough. A command on a held queue pair that needs more
   read requests than there are tags (a 4 KiB write of 16 unaligned
   elements, for instance) stays the allocator's command while it collects
   every tag that is freed, and it cannot be released. While it is the
   allocator's command, no inline command of any queue pair gets a tag, the
   slots fill and ``cmd_tready`` falls for all. The stall ends when the
   doorbell is taken.

Latency and rate
----------------

A keyed capsule whose descriptor is in its entry, and a command without data,
each have the first ``cap_*`` handshake at most 8 cycles after the ``cmd_*``
handshake of its entry. This holds without contention, which means that
``cap_tready`` is 1, the output is idle, no earlier command of the queue pair
is still waiting, the queue pair is not held by its doorbell and no host list
is being matched against the regions. An error report for a fault in the entry
itself, or in the entry's descriptor, leaves with the same latency.

The output sustains one beat per cycle for 512-byte inline writes in
64-byte-aligned buffers with the descriptor in the entry, at host latencies
up to 128 cycles with ``NUM_TAGS`` = 32. The rates and latencies held by
other traffic are derived in the Quinault-SQP specification (section
Throughput).
