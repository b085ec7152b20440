Vector translation unit interface
=================================

The unit has four channels on its north edge and its clocks, resets, APB and
scan ports on its south edge. The request and result channels connect to the
port's transaction pipeline, the miss and fill channels to the chip's
translation agent, and APB to the chip's control bus. Every port is
synchronous to ``clk`` except the APB ports, which are synchronous to
``apb_clk``, and the reset and scan ports. The element rules, statuses and
miss handling rules are given in :doc:`specification`, and this document
refers to them.

Ports
-----

North edge
~~~~~~~~~~

The pins are listed from west to east. Within each channel the handshake pins
come first and then the data bits from bit 0 upward.

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 8 54

   * - Channel
     - Port
     - Dir
     - Width
     - Description
   * - Request
     - ``req_valid``
     - in
     - 1
     - A beat is offered.
   * -
     - ``req_ready``
     - out
     - 1
     - The unit can take a beat.
   * -
     - ``req_data``
     - in
     - 256
     - A descriptor beat or an index beat.
   * - Result
     - ``res_valid``
     - out
     - 4
     - Bit *k* marks a result in lane *k* of ``res_data``.
   * -
     - ``res_credit``
     - in
     - 1
     - High for one cycle to return one beat credit.
   * -
     - ``res_data``
     - out
     - 288
     - Four result lanes of 72 bits, lane *k* in bits 72\ *k* + 71 to
       72\ *k*.
   * - Miss
     - ``miss_valid``
     - out
     - 1
     - A miss-channel message is offered.
   * -
     - ``miss_ready``
     - in
     - 1
     - The agent takes the message.
   * -
     - ``miss_data``
     - out
     - 64
     - Miss request, invalidate acknowledgement or reset notice.
   * - Fill
     - ``fill_valid``
     - in
     - 1
     - A fill-channel message is offered.
   * -
     - ``fill_ready``
     - out
     - 1
     - The unit can take a message.
   * -
     - ``fill_data``
     - in
     - 96
     - Fill, fill fault, page invalidate or segment invalidate.

That is 715 pins.

South edge
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Description
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous (south-west)
   * - ``scan_en``
     - in
     - 1
     - Scan enable. Also opens every clock gate.
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - in, out
     - 15, 15
     - Core scan chains (south-west)
   * - ``clk``
     - in
     - 1
     - Core clock, 941 ps (middle of the edge)
   * - ``apb_clk``
     - in
     - 1
     - APB clock, 10 ns, asynchronous to ``clk`` (south-east)
   * - ``apb_rst_n``
     - in
     - 1
     - APB reset, active low, asynchronous
   * - ``scan_in[15]``, ``scan_out[15]``
     - in, out
     - 1, 1
     - APB scan chain
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB4 control
   * - ``apb_paddr``
     - in
     - 12
     - Byte address
   * - ``apb_pwdata``
     - in
     - 32
     - Write data
   * - ``apb_pstrb``
     - in
     - 4
     - Byte strobes of a write
   * - ``apb_prdata``
     - out
     - 32
     - Read data
   * - ``apb_pready``
     - out
     - 1
     - Always 1 (no wait states)
   * - ``apb_pslverr``
     - out
     - 1
     - Error response

The south-east pins are placed in the order of the table.

Channels
--------

Request
~~~~~~~

A beat is transferred in a cycle in which ``req_valid`` and ``req_ready`` are
both high at the rising edge of ``clk``. ``req_ready`` comes from a flop and
does not depend on ``req_valid`` in the same cycle. The sender must keep
``req_valid`` and ``req_data`` stable until the beat is taken. ``req_ready``
is low while the core is in reset and after it until the reset notice has
been answered. It is also low while the two beats that the unit can hold
besides its running descriptor are full, which happens when issue stops, for
example during a segment write or when the result slots, the park buffer or
the park write queue are full.

Beats form a single stream. A descriptor beat with the indexed bit set is
followed by exactly ceil(count/4) index beats, and no other beat may come
between them. A descriptor with a count of zero is followed by no index beat.

Result
~~~~~~

The result channel is credit based and has no ready. A beat is sent in a
cycle in which any bit of ``res_valid`` is high, and it costs one credit. The
credit count is 8 after a core reset, and the unit never sends a beat without
a credit. Each cycle of ``res_credit`` high returns one credit, and the
receiver must never return more credits than beats it has taken. Any
combination of lanes may be valid in a beat.

Results come in any order, within a descriptor and across descriptors. Every
element gives exactly one result. A beat can carry results of different
descriptors, and a replayed element can appear in any lane.

Miss
~~~~

A message is transferred in a cycle in which ``miss_valid`` and
``miss_ready`` are both high. The unit keeps ``miss_valid`` and ``miss_data``
stable until the message is taken. ``miss_valid`` comes from a flop, but
``miss_ready`` enables the unit's miss output register directly, so the
agent can take one message a cycle. After a core reset the first message is
the reset notice. A pending acknowledgement goes ahead of miss requests. Two
miss requests for the same segment and virtual page number are outstanding
at once only when an invalidate of that page came between them, and the
second is sent only after the first has been answered.

Fill
~~~~

A message is transferred in a cycle in which ``fill_valid`` and ``fill_ready``
are both high. ``fill_ready`` comes from a flop. The agent must keep
``fill_valid`` and ``fill_data`` stable until the message is taken.
``fill_ready`` is low during a core reset, while the unit's maintenance queue
has no room for two more operations, and for one or two cycles before a held
or software invalidate starts. It never waits for a message of the unit's own
on the miss channel, so fills keep draining while an invalidate waits for its
acknowledgement.

The agent must keep these rules:

* It answers every miss request with exactly one fill or fill fault carrying
  the segment and virtual page number of the request. It answers requests
  for the same segment and virtual page number in the order it took them.
* It never holds back a fill until an acknowledgement arrives, because the
  acknowledgement can wait for that fill.
* It has at most one page or segment invalidate that the unit has not
  acknowledged.
* It answers a reset notice with the notice answer after its last fill for a
  miss sent before the reset. Between the notice and the answer it sends
  only such fills and no invalidate. At the notice it takes every invalidate
  that the unit has not acknowledged as done.
* An ordinary fill fault has permission bits other than 2'b11.

Field layouts
-------------

Bit ranges are those of the transfer's data port. Reserved bits are ignored
on input and driven 0 on output.

Descriptor beat
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Bits
     - Field
     - Meaning
   * - 63:0
     - ``offset``
     - Byte offset of element 0 in the segment
   * - 95:64
     - ``stride``
     - Signed byte stride between elements (strided mode)
   * - 111:96
     - ``count``
     - Number of elements, 0 to 65,535
   * - 135:112
     - ``key``
     - Protection key, compared with the segment's key
   * - 151:136
     - ``tag_base``
     - Element tag of element 0
   * - 158:152
     - ``segment``
     - Segment handle, 0 to 127
   * - 160:159
     - ``size_code``
     - Element size of 2\ :sup:`size_code` bytes
   * - 161
     - ``put``
     - 1 for a put (needs write permission), 0 for a get (needs read
       permission)
   * - 162
     - ``indexed``
     - 1 for indexed mode, 0 for strided mode
   * - 255:163
     - reserved
     -

Index beat
~~~~~~~~~~

Index beat *j* of a descriptor holds the 32-bit unsigned indices of elements
4\ *j* to 4\ *j* + 3, element 4\ *j* + *k* in bits 32\ *k* + 31 to 32\ *k*
(*k* = 0 to 3). Bits 255:128, and the lanes of the last beat beyond the
count, are ignored.

Result lane
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Bits
     - Field
     - Meaning
   * - 51:0
     - ``address``
     - Physical address, 0 unless the status is ``OK``
   * - 67:52
     - ``tag``
     - Element tag
   * - 71:68
     - ``status``
     - Status code (see the status table in :doc:`specification`)

Miss channel messages
~~~~~~~~~~~~~~~~~~~~~

Every miss-channel message has the same layout. Bits 1:0 give its kind.

.. list-table::
   :header-rows: 1
   :widths: 14 14 24 24 24

   * - Bits
     - Field
     - Miss request (kind 0)
     - Invalidate acknowledgement (kind 1)
     - Reset notice (kind 2)
   * - 1:0
     - ``kind``
     - 0
     - 1
     - 2
   * - 8:2
     - ``segment``
     - Segment handle
     - Segment of the invalidate
     - 0
   * - 10:9
     - ``page_size``
     - Page size code of the segment
     - 0
     - 0
   * - 55:11
     - ``vpn``
     - Virtual page number
     - Virtual page number of the invalidate
     - 0
   * - 60:56
     - ``entry``
     - Miss entry number, for information only
     - 0
     - 0
   * - 63:61
     - reserved
     - 0
     - 0
     - 0

Fill channel messages
~~~~~~~~~~~~~~~~~~~~~

Every fill-channel message has the same layout. Bits 1:0 give its kind.
Fields marked as ignored may hold any value.

.. list-table::
   :header-rows: 1
   :widths: 10 14 19 19 19 19

   * - Bits
     - Field
     - Fill (kind 0)
     - Fill fault (kind 1)
     - Page invalidate (kind 2)
     - Segment invalidate (kind 3)
   * - 1:0
     - ``kind``
     - 0
     - 1
     - 2
     - 3
   * - 8:2
     - ``segment``
     - Segment of the request
     - Segment of the request
     - Segment
     - Segment
   * - 53:9
     - ``vpn``
     - Virtual page number of the request
     - Virtual page number of the request
     - Virtual page number
     - Echoed in the acknowledgement
   * - 93:54
     - ``ppn``
     - Physical page number
     - Ignored
     - Ignored
     - Ignored
   * - 95:94
     - ``permissions``
     - Page permissions (bit 94 read, bit 95 write)
     - Any value but 2'b11
     - Ignored
     - Ignored

The notice answer is a fill fault (kind 1) whose permission bits are 2'b11.
Its segment, virtual page number and physical page number are ignored.

Reset token of ``vtu_token_eco``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``vtu_token_eco`` carries a reset token in two fields that the other levels
leave at 0 or ignore. Every other field keeps its meaning.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Message
     - Bits
     - Content
   * - Reset notice (miss channel, kind 2)
     - 18:11
     - Reset token, ``vpn`` bits 7:0. Bits 63:19 and 10:2 stay 0.
   * - Notice answer (fill channel, kind 1, permissions 2'b11)
     - 16:9
     - The token of the notice that it answers, ``vpn`` bits 7:0. Its
       other fields are ignored.

The unit ends its wait only on an answer that carries its current token, and
drops every other answer.

A page invalidate names a page by segment and virtual page number, and it
clears the cached translations of that page under any page size. A segment
invalidate clears every cached translation of the segment.

Segment entry
~~~~~~~~~~~~~

The segment entry is written and read over APB through ``DATA0`` to ``DATA3``
(``DATA0`` holds bits 31:0).

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Bits
     - Field
     - Meaning
   * - 56:0
     - ``base``
     - Virtual address of offset 0
   * - 96:57
     - ``length``
     - Length in bytes
   * - 120:97
     - ``key``
     - Protection key
   * - 122:121
     - ``permissions``
     - Bit 121 read (get), bit 122 write (put)
   * - 124:123
     - ``page_size``
     - Page size code: 0 for 4 KiB, 1 for 64 KiB, 2 for 2 MiB, 3 for 1 GiB
   * - 127:125
     - reserved
     - Stored and read back

Registers
---------

The APB slave has no wait states (``apb_pready`` is always 1). Registers are
32 bits wide at the byte addresses below. An access to any other address ends
with ``apb_pslverr``, and a read of it returns 0. Bits not listed read 0 and
are ignored on write.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 10 56

   * - Offset
     - Register
     - Bits
     - Access
     - Meaning
   * - 0x000
     - ``ID``
     - 31:0
     - R
     - 0x5654_0100. Writes are ignored.
   * - 0x004
     - ``STATUS``
     - 0
     - R
     - Busy: a command is in progress, or the APB side has not yet seen the
       core side idle after an APB reset or after a command that a core
       reset ended.
   * -
     -
     - 1
     - R
     - Valid flop of the segment returned by the last segment read.
   * -
     -
     - 2
     - R
     - Core in reset (synchronized level, held until the APB side has seen
       it).
   * -
     -
     - 3
     - R/W1C
     - Reset seen. Set by every core reset and every APB reset, cleared by
       writing 1 with ``apb_pstrb[0]`` set. While bit 2 is set, bit 3 stays
       set and a write of 1 to it has no effect. After power-on it reads 1
       from the first read in which bit 0 reads 0.
   * - 0x008
     - ``COMMAND``
     - 3:0
     - R/W
     - A write with ``apb_pstrb[0]`` set starts the command of that code.
       Reads return the last code written.
   * - 0x00C
     - ``ARGUMENT``
     - 6:0
     - R/W
     - Segment handle, or the counter index in bits 3:0. Written when
       ``apb_pstrb[0]`` is set.
   * - 0x010
     - ``DATA0``
     - 31:0
     - R/W
     - Bits 31:0 of the command data or result
   * - 0x014
     - ``DATA1``
     - 31:0
     - R/W
     - Bits 63:32
   * - 0x018
     - ``DATA2``
     - 31:0
     - R/W
     - Bits 95:64
   * - 0x01C
     - ``DATA3``
     - 31:0
     - R/W
     - Bits 127:96

The data registers take writes byte by byte under ``apb_pstrb``. A write ends
with ``apb_pslverr`` and changes nothing in these cases:

* a write to ``COMMAND``, ``ARGUMENT`` or ``DATA0`` to ``DATA3`` while
  ``STATUS`` bit 0 is set,
* a write to ``COMMAND`` while ``STATUS`` bit 2 is set,
* a write to ``COMMAND`` with ``apb_pstrb[0]`` set and a code that is not in
  the command table.

A transfer whose setup phase falls in an APB reset also ends with
``apb_pslverr`` and writes nothing. This includes the two cycles after
``apb_rst_n`` rises, in which the reset synchronizer still holds the reset.

An APB reset sets ``COMMAND``, ``ARGUMENT`` and ``STATUS`` bits 1 and 2 to 0
and ``STATUS`` bits 0 and 3 to 1. ``DATA0`` to ``DATA3`` are not reset.
``STATUS`` bit 3 is set because the APB reset also clears the record of any
core reset that software has not yet seen, so you must treat every APB reset
as a possible loss of the segment table.

Commands
~~~~~~~~

Software writes ``ARGUMENT`` and the data registers, then writes the code to
``COMMAND`` and polls ``STATUS`` until bit 0 is clear. A read command leaves
its result in the data registers. The result appears in ``DATA0`` to
``DATA3`` and ``STATUS`` bit 1 while bit 0 is still set, and is to be read
once bit 0 is clear.

.. list-table::
   :header-rows: 1
   :widths: 6 26 68

   * - Code
     - Command
     - Effect
   * - 1
     - ``SEGMENT_WRITE``
     - Writes ``DATA0`` to ``DATA3`` to segment ``ARGUMENT[6:0]`` and sets
       its valid flop, after draining every issued element (rule 15 in
       :doc:`specification`). Then invalidates the segment's cached
       translations.
   * - 2
     - ``SEGMENT_READ``
     - Reads segment ``ARGUMENT[6:0]`` into ``DATA0`` to ``DATA3`` and its
       valid flop into ``STATUS`` bit 1. It does not wait for traffic.
   * - 3
     - ``SEGMENT_DISABLE``
     - As ``SEGMENT_WRITE``, but clears the valid flop.
   * - 4
     - ``PAGE_INVALIDATE``
     - Invalidates the page with segment ``ARGUMENT[6:0]`` and the virtual
       page number in ``DATA0`` (bits 31:0) and ``DATA1[12:0]`` (bits 44:32).
   * - 5
     - ``SEGMENT_INVALIDATE``
     - Invalidates every cached translation of segment ``ARGUMENT[6:0]``.
   * - 6
     - ``INVALIDATE_ALL``
     - Clears every cache way in one cycle and ends the matchable state of
       every miss entry.
   * - 7
     - ``COUNTER_READ``
     - Copies counter ``ARGUMENT[3:0]`` into ``DATA0`` and clears
       ``DATA1`` to ``DATA3``. An index of 12 or more reads 0.

Software invalidates follow rules 12 and 13 of :doc:`specification`, and they
end when the drain is complete. They send no acknowledgement on the miss
channel.

Counters
~~~~~~~~

The counters are 32 bits wide, wrap, and are cleared by a core reset. A
counter lags its events by a few cycles, so it is exact once the unit has
been idle for that long.

.. list-table::
   :header-rows: 1
   :widths: 8 26 66

   * - Index
     - Counter
     - Counts
   * - 0
     - ``BEATS``
     - Beats taken on the request channel
   * - 1
     - ``ELEMENTS``
     - Elements issued
   * - 2
     - ``HIT_ELEMENTS``
     - Elements that hit in the cache with the page permission granted
   * - 3
     - ``MISS_ELEMENTS``
     - Elements that missed in the cache, each counted once at its first
       probe
   * - 4
     - ``MISS_REQUESTS``
     - Miss requests sent
   * - 5
     - ``FILLS``
     - Fills and fill faults that matched a waiting entry
   * - 6
     - ``FILLS_DROPPED``
     - Fill-channel messages dropped: fills and fill faults that matched no
       waiting entry, every message but the answer while the unit waits for
       the notice answer, and a notice answer while it does not
   * - 7
     - ``ERROR_ELEMENTS``
     - Results with a status other than ``OK``
   * - 8
     - ``RESULT_BEATS``
     - Beats sent on the result channel
   * - 9
     - ``REPLAYS``
     - Elements replayed from the park buffer
   * - 10
     - ``INVALIDATES``
     - Invalidates started, from the agent and from software, including the
       one that ends a segment write
   * - 11
     - ``BANK_CONFLICTS``
     - Cycles in which the arbiter held the front end, because of a bank
       conflict or a bank taken by a fill or an invalidate

Where requests meet
-------------------

Two lanes on one page
   Lanes of one group whose segment, page size and virtual page are equal
   share one lookup and get the same translation. If it misses, they join
   the same miss entry and one miss request is sent.

Two pages in one bank
   Within a group, the lowest-numbered lane that needs a bank takes it
   together with every lane on its page, and the other lanes of that bank
   go one cycle later. Both get their own translation, and their results
   may come in either order. Pages in different groups never meet in a
   bank, because each group's lookups are done before the next group's.

A fill and a probe for one page in one cycle
   The fill is applied first. The entry takes the fill and the probing
   elements merge into it. They replay with the fill's translation, and no
   second miss request is sent. If the message is a fill fault, or an
   invalidate of the page is accepted in that cycle, the probe finds no
   matchable entry, allocates a new one and sends a new miss request.

A fill for a filled or faulted entry, or for no entry
   A fill or fill fault is matched only against entries that wait for their
   fill, and of two such entries for one page the older one takes it. If
   none matches, the message is dropped and counted in ``FILLS_DROPPED``,
   and nothing else changes. This happens to fills for misses sent before a
   core reset and to a notice answer that arrives while the unit runs. A
   correct agent sends no other fill that matches nothing.

An invalidate against waiting, filled and replaying entries
   Every matching entry stops being matchable in the cycle the invalidate
   is accepted, whatever its state, and the matching cache ways are
   cleared. A waiting entry still takes its fill and its elements replay
   with it, but the fill is not written into the cache. Elements that
   already took the old translation, replaying ones included, finish with
   it. Every element that probes after the invalidate allocates a new entry
   and sends a new miss request, so no element that probes later gets the
   old translation. The acknowledgement follows the last element of every
   matching entry, so it also waits for the fills of matching waiting
   entries. A result translated before the invalidate was accepted may
   still be sent after the acknowledgement, if it waits for a credit.

A segment write against a running descriptor
   Groups issued before the write use the old entry, and groups issued
   after it use the new one, in element order. The write waits for every
   issued element to leave the unit, so it also waits for any outstanding
   miss to be filled. Results that wait in a result slot for a credit do not
   hold the drain, but the segment invalidate that ends the write waits until
   they are sent.

APB commands against traffic
   A segment read returns the entry as stored in the cycle it is served and
   does not stop traffic, but the running descriptor reads its segment again
   afterwards, which costs it a cycle. A software invalidate has the outcome of an agent
   invalidate. A counter read returns the count of some cycle between the
   write to ``COMMAND`` and the end of the command. Counter events and
   commands have no other order.

Core reset alone
   Every element in flight is lost without a result, and the transaction
   pipeline, which is reset with the unit, forgets its descriptors too.
   Segments become invalid, counters clear, ``STATUS`` bits 2 and 3 are
   set, and an APB command in progress is abandoned. A command that the
   core takes just after the reset ends, before the APB side has seen the
   reset, still runs, and ``STATUS`` bit 0 reads 1 until the APB side has
   seen the core's busy and acknowledge levels low. A beat offered in the
   first cycle after the reset is taken only after the notice answer.

APB reset alone
   Traffic continues. A command that the core has taken is finished, and
   its result is lost. A command written in the last two APB cycles before
   the reset may or may not run, depending on whether the core saw its
   request. ``STATUS`` bit 0 reads 1, and writes to ``COMMAND``,
   ``ARGUMENT`` and the data registers end with ``apb_pslverr``, until the
   APB side has seen the core's busy and acknowledge levels low, which takes
   at least three APB cycles.
