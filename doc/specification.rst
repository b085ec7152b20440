Vector translation unit specification
=====================================

The vector translation unit (``vtu``) translates the elements of strided and
indexed remote puts and gets into 52-bit physical addresses. The network
interface chip has two ports and one unit at each of them. The unit sits
between the port's transaction pipeline, which sends it requests and takes
its results, and the chip's translation agent, which answers its misses and
sends it invalidates. Four lanes each form, check and translate one element
address a cycle. Every element is checked for bound, key and permission
against a segment table of 128 descriptors, translated through a banked
translation cache, and returned with its element tag and a status.

The block is implemented flat in ASAP7 at 1.0625 GHz (941 ps), with 12 SRAMs
and about 62,800 placed standard cells before the clock tree (run s3). The
first estimate of 50,000 cells was corrected to 63,000 after trial synthesis
at the smallest miss table allowed. The derivative ``vtu_miss16`` has 16
miss entries and is built on the updated kit, and ``vtu_1125`` is that
derivative closed at 1.125 GHz (888 ps) for the chip's faster grade (see
`Speed grade at 1.125 GHz`_).

Port signals, field layouts and registers are described in :doc:`interface`,
and the notes for the chip integrator in :doc:`integration`. The protocol
models that checked the miss handling rules are described in
:doc:`protocol_models`.

Data flow
---------

A beat on the request channel carries either a descriptor or four 32-bit
indices. The request unit keeps the beat in a skid register, reads the
descriptor's segment from the segment table and issues groups of up to four
elements, one group a cycle. The address unit forms the element offsets,
checks them against the segment and splits each virtual address into a
virtual page and a page offset. The lookup crossbar merges lanes that fall in
the same page, arbitrates for the four cache banks and carries each lane to
its bank and back. A bank compares the tags of one set and returns the
physical page and permissions of a hit.

Hits and elements that failed a check go straight to a result slot and leave
on the result channel. A missed element probes the miss table, which merges
misses by page, sends one miss request per page to the agent and waits for
its fill. Meanwhile the missed element is written to the park buffer through
the park write queue, and later elements pass it. When the fill arrives, the
miss table writes it into the cache and the parked elements of that page
replay from the park buffer into free result lanes, using the miss table's
copy of the translation.

Software reaches the unit over APB on its own clock. The APB unit holds the
registers and passes each command to the core through a 4-phase handshake.
The control unit runs the command in the core clock domain: segment writes
and reads, invalidations and counter reads.

Units
-----

Each unit is one module in its own file. SRAMs, clock gates and synchronizers
are instantiated through the wrappers ``vtu_sram_sp_64x256``,
``vtu_sram_sp_128x64``, ``vtu_sram_2c_128x64``, ``vtu_clock_gate``,
``vtu_sync`` and ``vtu_reset_sync``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``vtu_req_in``
     - Request skid register, beat decode, descriptor sequencing and issue
       control
   * - ``vtu_seg_table``
     - Segment table in two ``fakeram7_128x64`` (low and high half of each
       descriptor), 128 valid flops, APB-side writes and reads
   * - ``vtu_addr_gen``
     - Four lanes: element offsets, bound, key, permission and alignment
       checks, page split by the segment's page size
   * - ``vtu_lookup_xbar``
     - Same-page merge, bank arbitration, lane-to-bank crossbar and
       bank-to-lane return, page permission check and physical address
   * - ``vtu_tc_bank`` (4 instances)
     - One ``fakeram7_64x256`` of tags and one of page entries, 256 way-valid
       flops, replacement, way compare, fill read-modify-write, invalidation
   * - ``vtu_miss_table``
     - ``MISS_ENTRIES`` entries: probe, merge, allocation, miss requests,
       fill and invalidate processing, invalidate acknowledgement, reset
       notice
   * - ``vtu_park``
     - Park buffer in two ``fakeregfile_128x64``, park write queue, link
       array and free list in flops, replay
   * - ``vtu_result``
     - Result slots, replay merge, credit counter, output register
   * - ``vtu_apb``
     - APB slave, register file, APB side of the command handshake
   * - ``vtu_ctrl``
     - Core side of the command handshake, command sequencing, counters

Pipeline
--------

Cycle 0 is the cycle in which a beat is transferred on the request channel. A
group that hits is transferred on the result channel in cycle 8.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - 0
     - Beat transferred. A descriptor that can issue next is loaded into the
       descriptor register, and its segment is read from the table.
   * - 1
     - Issue decision, lane offsets, next running offset, segment read data
       captured with the first group
   * - 2
     - Segment valid, key and permission checks, bound and alignment checks,
       virtual addresses, page split
   * - 3
     - Same-page merge, bank arbitration, forward crossbar register
   * - 4
     - Bank SRAM address and read
   * - 5
     - Way compare, entry select, hit or miss
   * - 6
     - Return crossbar, page permission check, physical address and status
   * - 7
     - Result slot write or bypass, replay merge, miss-table probe, credit
       check, output register

The limit on hit latency is 10 cycles, so two cycles are spare for register
slices that placement may ask for.

A strided descriptor issues one group of four elements a cycle from a running
offset and keeps a copy of its segment. The next descriptor is loaded, and its
segment read, in the cycle in which the last group of the current one issues,
so back-to-back strided descriptors leave no gap. An indexed descriptor of
*n* elements is followed by ceil(*n*/4) index beats, and each index beat
issues its own group. A group never mixes elements of two descriptors.

Lanes whose pages are equal share one lookup. Lanes with distinct pages in
the same bank conflict. The arbiter then serves the lowest-numbered lane of
that bank together with every lane on its page, keeps the other lanes and
holds issue and stages 1 and 2 for that cycle, so the waiting lanes go one
cycle later. Fills, invalidate reads and the segment scan take a bank through
the same arbiter, ahead of lookups. The front-end hold is the only stall in
the pipeline, and nothing after cycle 3 ever stalls.

Flow control after cycle 3 is by reservation. A group issues only when it
holds a result slot, four park entries and a free place in the park write
queue of every lane. A lane that hits or fails a check gives its park
reservations back in cycle 7. Nothing after the arbiter therefore waits for
the result channel or for the park buffer.

Throughput and latency
----------------------

Throughput is defined on a sustained stream of long strided descriptors
whose elements hit without bank conflicts, with credits returned at once.
Over the steady window of that stream the unit must return 4.00 elements a
cycle, which is 4.25 G elements/s at 941 ps. The 800 Gb/s port needs
4.17 G elements/s with scattered 8-byte elements and 16-byte headers. The
workload run of the testbench measures this figure
(``hit_elements_per_cycle``), and it gave 4.000.

Other traffic runs at these rates:

* An indexed descriptor of *n* elements, with *n* a multiple of 4, takes
  one descriptor beat and *n*/4 index beats, so it runs at
  4\ *n*/(*n* + 4) elements a cycle (3.76 for *n* = 64). The workload run
  reports this rate as a separate figure (``indexed_elements_per_cycle``),
  and it gave 3.779 over its window.
* A stream in which every element misses, on a few pages, runs at one
  element a cycle, the write rate of the park buffer. The full run gave
  0.991 with a new page every four elements.
* A stream with a new page for every element is limited by the round trip
  of the miss entries instead (see `Park buffer and miss entries`_). The
  full run gave 0.500 with 8 entries and 0.967 with 16, sustained over
  12,000 elements.
* A descriptor of *n* elements takes ceil(*n*/4) issue cycles, so short
  descriptors run below four elements a cycle (2.5 for descriptors of five
  elements).
* Bank conflicts cost one cycle for each extra page in a bank within a group.

Hit latency is counted for each group of four elements, from the cycle before
the group issues to the cycle in which its results are transferred, without
bank conflicts or credit stalls. The first group of a beat therefore counts
from the beat's own transfer. The pipeline gives 8 cycles, against a limit of
10, and the workload run reports the largest latency it sees
(``hit_latency_max_cycles``), which was 8. These runs were made in two-state
simulation of the RTL, with seed 1 and the 941 ps clock.

Memories
--------

SRAM contents are never reset. Every valid bit (segment, cache way) is a flop,
so a reset or an invalidation of the whole cache takes one cycle.

.. list-table::
   :header-rows: 1
   :widths: 18 26 8 48

   * - Memory
     - Macro
     - Count
     - Organisation
   * - Segment table
     - ``fakeram7_128x64`` (16.72 x 21.6 um)
     - 2
     - 128 words of 64 bits each. The low macro holds bits 63:0 of every
       segment entry and the high macro bits 127:64.
   * - Tags
     - ``fakeram7_64x256`` (33.25 x 46.8 um)
     - 4
     - One per bank. 64 sets of four 64-bit tag words, way *w* in bits
       64\ *w* + 63 to 64\ *w*.
   * - Page entries
     - ``fakeram7_64x256``
     - 4
     - One per bank. 64 sets of four 64-bit page entry words, laid out as
       the tags.
   * - Park buffer
     - ``fakeregfile_128x64`` (8.36 x 33.6 um)
     - 2
     - 128 parked elements of 128 bits, one half in each register file.

The segment entry layout is given in :doc:`interface`. The cache words are:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Word
     - Bits
     - Field
   * - Tag
     - 36:0
     - Virtual page number bits 44:8 (bits 7:2 are the set, bits 1:0 the
       bank)
   * -
     - 38:37
     - Page size code
   * -
     - 45:39
     - Segment handle
   * -
     - 63:46
     - Zero
   * - Page entry
     - 39:0
     - Physical page number (physical address bits 51:12)
   * -
     - 41:40
     - Page permissions (bit 40 read, bit 41 write)
   * -
     - 63:42
     - Zero

The 64x256 macros have no write mask, so a fill reads its set, merges the new
way and writes the set back in the next cycle. It holds the bank for two
cycles. The macro views are typical only, and every figure that rests on them
is an estimate. They are derated by 10% for timing, so a read takes 240 ps
after the clock. Setup and hold at the inputs are 50 ps, which the derate
leaves as they are. The testbench
uses the project's own behavioural models of the three macros.

Element addresses and checks
----------------------------

Element *i* of a descriptor (0 <= *i* < count) has the element tag
tag_base + *i* modulo 2\ :sup:`16`. Its offset is computed in 64-bit two's
complement arithmetic:

* strided: offset + *i* x stride, with the 32-bit stride sign-extended
* indexed: offset + (index\ :sub:`i` << size_code), with the 32-bit index
  zero-extended

The element size is 2\ :sup:`size_code` bytes (1, 2, 4 or 8). The virtual
address is (base + offset\ :sub:`i`) modulo 2\ :sup:`57`. A descriptor with a
count of zero gives no elements and no results, and an indexed one has no
index beats.

The checks run in the order of the table below, and the first that fails
gives the element's status. An element that fails a check takes no lookup and
is returned with its tag, its status and address 0.

.. list-table::
   :header-rows: 1
   :widths: 8 24 68

   * - Code
     - Status
     - Cause
   * - 4
     - ``INVALID_SEGMENT``
     - The segment's valid flop is clear.
   * - 2
     - ``KEY``
     - The descriptor's key differs from the segment's key.
   * - 3
     - ``PERMISSION``
     - The segment does not permit the operation (a get needs permission
       bit 0, a put needs bit 1). Also given after translation when the page
       does not permit it.
   * - 1
     - ``BOUND``
     - offset\ :sub:`i` + size > length, with offset\ :sub:`i` taken as an
       unsigned 64-bit number, so every offset of 2\ :sup:`40` or more fails.
   * - 6
     - ``ALIGNMENT``
     - The virtual address is not a multiple of the element size.
   * - 5
     - ``TRANSLATION_FAULT``
     - The agent answered the element's miss with a fill fault.
   * - 0
     - ``OK``
     - The element was translated.

Because every element is aligned to its size and at most 8 bytes long, no
element crosses a 4 KiB page, and one translation covers all its bytes.

The segment's page size code selects a page shift of 12, 16, 21 or 30 bits
(4 KiB, 64 KiB, 2 MiB, 1 GiB). The virtual page number is the virtual address
shifted right by the page shift (45 bits), and the page offset is the bits
below it. Bank and set come from the virtual page number: bank = vpn[1:0],
set = vpn[7:2]. A translation gives a 40-bit physical page number and two page
permission bits, which are checked with the same rule as the segment
permissions. A permitted element gets status ``OK`` and the physical address
formed from the physical page number shifted left by 12, with its low
page-shift bits replaced by the low bits of the virtual address.

Cache tags and miss entries hold the page size beside the segment and the
virtual page number, so a page of one size never matches a lookup made under
another.

Misses, fills and replay
------------------------

The miss table and the park buffer follow the rules below. They are the rules
of the implementation plan, corrected by the design review, by a second
reading of the plan and by what the protocol models found. The models, what
they check and what they leave out are described in :doc:`protocol_models`.

Miss entries
~~~~~~~~~~~~

A miss entry is free, waiting (its miss request is queued or sent), filled or
faulted. Besides its key (segment, page size and virtual page number) and its
copy of the fill, an entry holds these state bits:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - State bit
     - Meaning
   * - matchable
     - A probe with the entry's key merges into it.
   * - write pending
     - The entry's fill has not yet been written into the cache.
   * - count
     - Elements of the entry from their probe until their replay reaches
       the result stage, those in the park write queue included.
   * - drain
     - An invalidate in progress waits for this entry.
   * - behind
     - An older waiting entry exists for the same segment and virtual page
       number.

Probe and allocation
~~~~~~~~~~~~~~~~~~~~

1. A missed lane probes the miss table with its key in cycle 7. A match
   with a matchable entry merges the lane into that entry. Without a match, a
   free entry is allocated, waiting and matchable, and its miss request is
   queued. Within one probe cycle the unassigned element that probes again
   goes first, then lanes 0 to 3, and an allocation is seen by the later
   lanes of the same cycle, which merge into it.
2. The missed element enters the park write queue of its lane. The four lane
   queues hold 7 elements each in flops, and one element a cycle is written
   from them into the park buffer, where it joins the list of its entry.
3. An entry's count rises by one for each element that merges or allocates,
   in the cycle after the probe, and falls by one when an element's replay
   reaches the result stage.
4. An entry frees at the end of a cycle if, at the start of that cycle, it was
   filled or faulted, its count was zero, no probe decision of the previous
   cycle still counted into it, and it was neither matchable nor write
   pending. The count keeps an entry whose fill arrives while its elements
   still wait in the write queue from being reused for another page before
   they are written. The write pending bit keeps a late cache write
   from closing the window of a reused entry.
5. Entries are allocated from a pool of four places, in which place *p* holds
   the lowest free entry whose number is *p* modulo 4. An element goes to the
   unassigned list when no entry matches and the pool has no place left for
   its page. It also goes there whenever other unassigned elements wait, on
   the list or in the write queue, so the list stays oldest first. While the
   pool has more places than there are second probes in flight, the oldest
   unassigned element probes again, as the first probe of its cycle. It is
   relinked and not written a second time.

Fills
~~~~~

6. A fill is registered and compared in one cycle with every entry. It
   matches waiting entries only, by segment and virtual page number, because
   it carries no page size. Of two waiting entries for the same page the
   older one takes the fill, and the other is no longer behind. In the cycle
   of the compare the fill is applied first and the probes second, so a
   probe for the same key merges into the entry just filled.
7. A matchable entry that takes a fill becomes filled, and the fill is
   queued for the cache with the write pending bit set. The entry stays
   matchable until every lookup that read the bank before the fill was
   written has probed. The last such lookup probes in the cycle of the
   fill's done pulse, one cycle after the write. The entry stops being
   matchable, and its write pending bit clears, ``LOOKUP_DRAIN_CYCLES``
   (3) cycles after the done pulse, which covers that lookup with margin.
8. A waiting entry that is no longer matchable, because an invalidate came
   while it waited, takes its fill and replays its elements with it, but
   writes no cache way. The fill may have been read by the agent before the
   change that caused the invalidate.
9. A fill fault makes the entry faulted and not matchable at once and writes
   no cache way. Its elements replay with ``TRANSLATION_FAULT``. A probe in
   the same cycle allocates a new entry, which asks the agent again.
10. A fill that matches no waiting entry is dropped and counted in
    ``FILLS_DROPPED``.

Replay
~~~~~~

11. One parked element replays a cycle, from an entry that was filled or
    faulted at the start of the cycle, round robin over such entries. It uses
    the entry's own copy of the fill and never a second lookup, so a replay
    cannot miss again. A replay and a second probe read different register
    files of the park buffer, so they never wait for each other. Replays have
    priority at the result stage, and issue leaves a lane free for them (a
    group issues at most three elements while replays wait).

Invalidates
~~~~~~~~~~~

12. An invalidate starts in the compare cycle of its fill-channel message,
    or, for a software command or a held agent invalidate, in a cycle without
    a fill-channel message. Only one invalidate runs at a time. Every entry in
    use whose key it covers, waiting, filled or faulted, stops being
    matchable at once and is marked for the drain. A page invalidate covers
    its segment and virtual page number under any page size. Its cache clear
    goes into the one maintenance queue, in arrival order with the fills, so
    a fill compared before the invalidate is written before the clear. A
    segment invalidate scans the 64 sets of all four banks.
13. The invalidate then passes four steps: its cache clear is done, the
    lookups that read the banks before the clear have probed
    (``LOOKUP_DRAIN_CYCLES`` cycles), every marked entry has a count of zero,
    and every result slot that was in use at that moment has been sent or
    freed.
    Elements that already took the old translation, replaying elements
    included, finish with it, and later misses allocate a new entry and ask
    the agent again. An agent invalidate is then acknowledged on the miss
    channel, and a software invalidate reports done to the control unit.
    Because marked waiting entries must replay first, the acknowledgement
    also waits for their fills. The rule that verification holds the unit to
    is weaker than the last step: an element is gone once it has taken its
    translation and been written to a result slot, and a result that waits
    for a credit may leave after the acknowledgement with the old address,
    because it was translated before the invalidate was accepted.
14. The agent may have only one invalidate that the unit has not yet
    acknowledged. ``fill_ready`` never waits for an acknowledgement, so the
    miss and fill channels cannot block each other. It is low only while the
    maintenance queue (four operations) has no room for two more, and for
    one or two cycles before a held or software invalidate starts, to leave
    a cycle without a fill-channel transfer. An agent invalidate that arrives
    while a software invalidate is in progress is taken at once and held in
    a register. It starts when the software invalidate has completed, before
    any new software command, and the fills behind it are processed
    meanwhile.

Segment writes
~~~~~~~~~~~~~~

15. A segment write or disable from APB stops issue and waits until every
    issued element has left the pipeline, the miss table and the park buffer,
    parked, waiting and unassigned elements included, and no entry is in use.
    Results that wait in a result slot for a credit do not hold the drain,
    but the segment invalidate that ends the write waits until they are sent
    (rule 13).
    Outstanding misses wait for their fills. The table entry and its valid
    flop are then written, the segment's translations are invalidated as in
    rule 12, and issue resumes. A running descriptor continues from the
    element where it stopped, with the new entry. Because no miss is
    outstanding when the entry changes, a fill can never reach an element
    that was checked under another page size.

Miss channel order
~~~~~~~~~~~~~~~~~~

16. The miss output register loads the reset notice first, then a pending
    acknowledgement, then a queued miss request, chosen round robin over the
    entries. The request of an entry that is behind is sent only after its
    older sibling has taken its fill.

Core reset
~~~~~~~~~~

17. After a core reset the first message on the miss channel is the reset
    notice. The agent answers it with a fill fault whose permission bits are
    both set, sent after its last fill for a miss from before the reset.
    Until the answer is taken, the unit takes and drops every fill-channel
    message and keeps ``req_ready`` low, so a late fill can never match a
    miss made after the reset. At the notice the agent takes every invalidate
    that the unit has not acknowledged as done, whether the unit accepted it
    or drops it while it waits, and it sends no invalidate before the answer.
    Software invalidates still run while the unit waits.
    A notice answer that arrives while the unit runs is dropped and counted.
    The notice carries no token, so ``rst_n`` must not be asserted again
    until the unit has taken the answer to the previous notice.
    ``vtu_token_eco`` lifts this rule with a reset token (see *Reset token
    ECO*).

Micro-architecture
------------------

Request unit and segment table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``vtu_req_in`` issues every group from one descriptor register, so no
multiplexer sits in front of the lane adders. A descriptor beat that arrives
while the register is free, or while its last group issues, is loaded
straight from ``req_data`` in its transfer cycle. Otherwise beats wait in a
head and a skid register. ``req_ready`` is a flop that is high whenever the
skid register will be free, so the queue takes one beat a cycle without a
gap, which an indexed stream needs. While the register holds an active
indexed descriptor, the head beat holds its indices and the next descriptor
is the second beat in line. A descriptor of no elements loads like any other
and leaves the register inactive.

A group issues when the descriptor register is active and has its segment,
an indexed descriptor has its index beat at the head, the reservations allow
it and the control unit does not hold issue. While replays wait a group takes
at most three elements. A strided group then advances the offset by three
strides, and an index beat is split after its third index, whose fourth
index goes in lane 0 of the next group. The hold from the arbiter reaches the
wide registers only through the enables of their clock gates.

The segment table is read in the cycle in which a descriptor loads. The first
group that issues after the read captures the read data into the stage-1
segment register, which is the segment copy, and later groups of the
descriptor keep it. The checks and the base add in cycle 2 therefore start
from flops. Every command access to the table sends the running descriptor
back to read its segment again before its next group, so every group issued
after a segment write uses the new entry. A command raised in cycle *c* is
granted in *c* + 1 ahead of the descriptor's own read and is done in *c* + 2.
``vtu_seg_table`` stores the valid flop of a write one cycle after the entry.

Address unit
~~~~~~~~~~~~

``vtu_addr_gen`` adds the lane steps to the running offset in cycle 1. For a
strided group the steps are 0, 1, 2 and 3 times the stride. Lane 3 adds twice
the stride and the stride in one carry-save level, so no multiplier and no
sum kept per descriptor are needed. The running offset has adders of its own
for four and for three strides. An indexed descriptor stores a stride of zero
and its element size as a one-hot select, so each lane step is an AND-OR of
the scaled index. In cycle 2 the unit applies the segment checks, which are
the same for every lane, and the bound and alignment checks of each lane,
adds the base and splits the address by the page size into the stage-2
register that the arbiter reads in cycle 3.

Lookup crossbar and banks
~~~~~~~~~~~~~~~~~~~~~~~~~

``vtu_lookup_xbar`` sits in the north band and each ``vtu_tc_bank`` in the
channel of its macro column. Only the request of each bank and its result
cross the 100 um between them. The lane data of a group (tag, operation,
segment, page size, virtual page, page offset, status) stays in the north
band and travels in three piece registers beside the banks.

In cycle 3 the crossbar compares the page keys of the four lanes (segment,
page size and virtual page, 54 bits). These rules decide the lookups:

* A lane with an error status takes no bank and is returned in the first
  piece of its group.
* In each bank the lowest active lane wins, and every active lane with the
  same key is served by the same lookup.
* A bank reserved for maintenance serves no lane in that cycle.
* When an active lane is left unserved, ``front_hold`` is raised, the served
  lanes are remembered, and the same group is presented again in the next
  cycle.
* Every cycle in which the group is presented gives one piece with the lanes
  served in it, and the cycle without hold gives the final piece, marked
  last, even when it holds no lane. A held cycle that serves no lane gives no
  piece.

The bank registers its set address in cycle 4 while both SRAMs read, compares
the four ways in cycle 5 and registers the hit way's entry. The crossbar joins
the bank outputs with the lanes in cycle 6, checks the page permission, forms
the physical address and registers the piece, which reaches the result and
park units in cycle 7.

Maintenance comes from the miss table. An operation accepted in cycle *a*
issues in cycle *a* + 1 and takes its banks ahead of lookups. Because the
banks it takes are known a cycle early, they reach the front-end hold from a
register.

.. list-table::
   :header-rows: 1
   :widths: 24 30 30 16

   * - Operation
     - Banks taken from lookups
     - Memory work
     - Done in cycle
   * - Fill
     - Its bank, cycles *a* + 1 and *a* + 2
     - Reads the set, writes it back with the new way at the end of
       *a* + 3
     - *a* + 4
   * - Page invalidate
     - Its bank, cycle *a* + 1
     - Reads the set and clears the ways of the segment and virtual page
       under any page size
     - *a* + 4
   * - Segment invalidate
     - All banks, cycles *a* + 1 to *a* + 64
     - Reads sets 0 to 63 of the four banks in parallel and clears the ways
       of the segment
     - *a* + 67
   * - Invalidate all
     - None
     - Clears every way-valid flop at the end of *a* + 2
     - *a* + 4

No operation is accepted in the cycle after an accepted operation on one of
its banks, or during a segment scan. Operations finish in the order they were
accepted.

A lookup sees a whole set either before or after each operation, never a mix.
Counting an operation from the cycle it issues (for a segment invalidate, the
cycle of its last set), a lookup arbitrated in cycle *t* sees every operation
issued in cycle *t* - 2 or earlier and none issued in cycle *t* or later. A
lookup that read its bank in or before the cycle of an operation's done
pulse reaches the result and park units at most 3 cycles after it
(``LOOKUP_DRAIN_CYCLES``). The miss table keeps a filled entry matchable for
that long (rule 7).

A fill writes its page into a way that already holds that page, else into
the lowest invalid way, else into the way named by the bank's victim pointer.
The pointer is a 2-bit counter shared by the 64 sets of the bank, which steps
on every fill. Within one set it behaves like random replacement, at 2 flops
instead of 128 for a round robin in each set. A page never sits in two ways.

Miss table
~~~~~~~~~~

``vtu_miss_table`` holds ``MISS_ENTRIES`` entries in flops. Each entry keeps
its key, its copy of the fill (physical page number, permissions, fault), its
state and the state bits of `Miss entries`_, with an 8-bit element count.

In cycle 7 up to five probes, the unassigned element that probes again and
the four lanes, are compared with every entry and with each other. The
distinct new pages of the cycle are ranked and take the places of the
allocation pool in that order. The pool places are refilled every cycle, so
an allocation needs no search in the probe cycle. The decisions are
registered, and in cycle 8 the park unit learns the list of every element and
the counts of the entries are raised.

A fill-channel message is registered when it is taken and compared in the next
cycle. A software invalidate, or an agent invalidate held behind one, is
placed in the same register in a cycle without a transfer, so one compare
serves every message. Fills that write the cache and the cache clears of
invalidates go into a maintenance queue of four operations. The operations
issued to the cache are tracked, up to six, until their done pulses, which
come back in order. An invalidate runs through four phases (clear, settle,
drain, slots) as in rule 13. A software invalidate and an agent invalidate
that waits behind it each have a register of their own.

The miss output register is loaded when it is empty or when its message is
taken in the same cycle, so ``miss_ready`` reaches its enable without a
register. Its source is the reset notice, a pending acknowledgement or the
next miss request. After a core reset the notice is pending and the table
waits for the answer, and ``req_ready`` can rise only after the answer has
been compared.

Park buffer
~~~~~~~~~~~

``vtu_park`` has one write queue per lane, each of 7 places in flops, 28 in
all. A missed lane enters the queue of its lane in cycle 7, and its list (an
entry or the unassigned list) arrives from the miss table in cycle 8. One
element a cycle leaves the queue heads in element order, takes the lowest
free park entry and is written to both register files in the next cycle,
when it is also linked to the tail of its list. A group's missed lanes are
recorded when its final piece arrives, and the lowest remaining lane of the
oldest recorded group leaves first, so the park buffer and the unassigned
list take the elements of a group split by bank conflicts in element order
too. A group's first element leaves two cycles after its last push, when
every probe decision is stored.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Register file
     - Fields
     - Read by
   * - Low
     - Tag 16, operation 1, page offset 30, page size 2
     - Replay
   * - High
     - Segment 7, page size 2, virtual page number 45
     - Second probe of an unassigned element

The two register files share the write address but are read separately, so a
replay and a second probe can go on in the same cycle. The lists are kept in
flops: a head, a tail and a non-empty bit for each miss entry and for the
unassigned list, and a link array of 128 entries. A cycle has at most two
appends (the park write, then a relinked element) and two pops (a replay and
a second probe).

A replay is selected a cycle ahead, round robin over the entries that are
filled or faulted and whose list will not be empty. It starts when the
result unit grants it, reads the low register file (cycle R0), forms its
result from the entry's copy of the fill (R1) and reaches the result stage
(R2). An entry filled in cycle *F* is selected in *F* + 1 and read in
*F* + 2 at the earliest. The result is ``TRANSLATION_FAULT`` for a faulted
entry, ``PERMISSION`` when the page does not permit the operation, and
otherwise ``OK`` with the physical address. The park entry is freed as it is
read.

An unassigned element is probed again when the allocation pool will still
have a place for it two cycles later, when it reaches the probe. The count
takes the places held now, the empty places that are refilled in this cycle,
and the place that the second probe in the probe cycle takes when its bank
has another free entry to refill it, less the second probes in flight, so a
second probe always finds a place. Its high word is read, probed
as the first probe lane two cycles later, and relinked to the list the probe
chose one cycle after that.

Result unit
~~~~~~~~~~~

``vtu_result`` has 8 result slots of four lanes. A slot is free, owned by an
issued group, or complete and waiting to be sent. Issue takes the lowest free
slot. A piece writes its hit and error lanes into the slot at their own lane
positions, and the final piece completes the slot. A slot that holds no
result when it completes, because every lane missed, is freed at once and
costs no beat.

In each cycle with a credit the output register takes one beat, chosen in
this order:

1. a complete slot, round robin from the slot after the last one sent,
2. the piece of this cycle, when it completes a group that came in one piece
   and no slot waits (the bypass, which gives the 8-cycle hit latency),
3. a replay alone.

A replay at the result stage takes the first empty lane of that beat. If the
beat is full, or no beat can be sent for lack of a credit, the replay is
written into lane 0 of the highest free slot, which becomes complete. A group
split in two pieces by a bank conflict is written to its slot and is
transferred in cycle 10, two cycles after an unsplit group. The credit count
loses one for each beat and gains one for each cycle in which ``res_credit``
was high, one cycle after the pin.

Issue needs one free slot beyond the replays in flight, and two while
replays wait. It also needs four free park entries and a free place in the
queue of every lane. The park entries of hits and errors are returned one
cycle after the lookup result, and the queue places at once. Both allow
signals are registered and are computed for both values of the issue of the
current cycle, which is known late.

APB and control units
~~~~~~~~~~~~~~~~~~~~~

``vtu_apb`` decodes the registers and answers every transfer without wait
states. Its read data and error response are registered in the setup phase,
so every APB output comes from a flop. A write to ``COMMAND`` raises the
request level, and writes to the command registers are refused while
``STATUS`` bit 0 is set, so the code, argument and data stay stable until
the acknowledge returns.

``vtu_ctrl`` takes a command when it is idle and sees the synchronized
request. In that cycle it copies the code and argument and loads the 128 data
bits into its own register. It then runs the command through these states and
always finishes it:

.. list-table::
   :header-rows: 1
   :widths: 20 46 34

   * - State
     - Action
     - Leaves when
   * - Rearm
     - Reset state, nothing is taken
     - The synchronizers are refilled and the request is low
   * - Idle
     - Waits
     - The request is high (command copied)
   * - Dispatch
     - Decodes the code. A counter read loads the counter here.
     - Next cycle
   * - Drain
     - Holds issue (segment write and disable only)
     - The request, cache and back units have reported idle for 4 cycles
       in a row
   * - Table
     - Writes or reads the segment table
     - The table reports done
   * - Invalidate
     - Passes the invalidate to the miss table
     - The miss table accepts it
   * - Invalidate wait
     - Waits
     - The miss table reports the invalidate complete
   * - Done
     - Raises the acknowledge, releases issue
     - The request is low

A segment write or disable runs the drain, the table write and a segment
invalidate of the same handle, and releases issue only when that invalidate
is complete. The four cycles of the drain cover a group that passes from one
unit to the next while no idle level covers it.

Each of the twelve counters is split at bit 16. The lower half counts behind
a clock gate that opens when its increment is not zero, and its carry is
registered into the upper half, which has its own gate. A counter read adds a
carry still in flight, so it returns the exact count of that cycle. Events
are registered once before they reach the counters.

The core-in-reset level is set by a core reset and held until the APB side
returns it through a synchronizer, because a reset of three core cycles is
shorter than one APB cycle.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Clock
     - Period
     - Source and use
   * - ``clk``
     - 941 ps
     - The 106.25 Gb/s lane rate divided by 100 (1.0625 GHz), shared with the
       port's MAC. Clocks everything except the APB unit.
   * - ``apb_clk``
     - 10 ns
     - 100 MHz, asynchronous to ``clk``. Clocks the APB unit only.

The design has two modes. In ``func`` both clocks run at the periods above.
In ``shift`` (scan shift) both clocks run at 10 ns. Setup is signed off at
the SS corner (0.63 V, 100 C) with 5% OCV, hold at SS and FF, and power and
IR drop at TT. The clock uncertainty is 28 ps for setup and 8 ps for hold.

The two domains cross only through the command handshake. Its levels each
pass through a two-flop synchronizer (``vtu_sync``), and the first flop of
every synchronizer feeds only the second.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level
     - Synchronizer
     - From
     - To
   * - Command request
     - ``u_ctrl.u_request_sync``
     - ``apb_clk``
     - ``clk``
   * - Core-in-reset echo
     - ``u_ctrl.u_echo_sync``
     - ``apb_clk``
     - ``clk``
   * - Command acknowledge
     - ``u_apb.u_acknowledge_sync``
     - ``clk``
     - ``apb_clk``
   * - Core busy
     - ``u_apb.u_busy_sync``
     - ``clk``
     - ``apb_clk``
   * - Core in reset
     - ``u_apb.u_in_reset_sync``
     - ``clk``
     - ``apb_clk``

The command code, argument and data cross as held registers. The core copies
them when it takes the command, at least two core cycles after the request
can first be sampled, and the APB side captures the read result at least two
APB cycles after the acknowledge rises. Two more synchronizers of the same
depth, one in each domain, carry a constant 1 and mark when the synchronizers
that a reset cleared show the other side again.

The constraints of the ``func`` mode hold three kinds of timing exception,
each for the reason given:

* Every path between the two clocks is bounded by one core period and has no
  hold check, because it either enters a synchronizer or carries a register
  that is held while it crosses.
* The reset pins are bounded by one period of their own clock and have no
  hold check, because they enter the reset synchronizers. At
  ``vtu_token_eco`` the wire from ``apb_rst_n`` to its synchronizer on
  ``clk`` gets one core period after its input delay, as ``rst_n`` does,
  because the end of an APB reset alone must reach the token within a known
  number of core cycles.
* The scan data pins are cut, because they carry data only in the ``shift``
  mode, where they are timed.

``clk`` enters at the middle of the south edge, and its trunk runs north
through a bank channel. The 715 north-edge port registers form one balanced
group, within 30 ps of their mean arrival. Port budgets count from that mean
arrival. The clock pins of the SRAMs are placed on purpose about 60 ps ahead
of the registers that launch their inputs (see `Hold at the SRAM inputs`_).
``apb_clk`` has a small tree of its own.

SRAM clock lead
~~~~~~~~~~~~~~~

The lead of an SRAM is the mean clock arrival of the registers that launch
its inputs minus the arrival at its clock pin, both taken as late arrivals of
the rising edge. Every input path of an SRAM shares its clock pin, so each
slack at its pins moves with the lead one for one. An SRAM's lead is safe
when it is no smaller than its lead at FF less its worst hold slack at FF,
and no larger than its lead at SS plus its worst input setup slack at SS.

The lower bound comes from hold at FF. The shortest input path, from
``u_ctrl.result_data[4]`` through one inverter into a segment table, takes
53 ps. Against it stand the 50 ps hold requirement, 8 ps of uncertainty and
22 ps of derate on the launching clock, less 4 ps of common clock path, so
that SRAM needs 26 ps of lead at FF. The upper bound comes from setup at SS.
The longest register paths into the SRAMs take up to 680 ps from the clock
pin, and with 28 ps of uncertainty, the 50 ps setup requirement and the
derate of the SRAM clock branch they allow 161 ps of lead, at the high park
register file. Taken over all twelve SRAMs, the band is therefore 26 ps at
FF to 161 ps at SS. The read paths set no bound, because a larger lead
starts them earlier. The path from the tag SRAM into the entry SRAM of bank 3
limits only the difference of their two leads.

The flow aims at 60 ps at SS, where the wires of the clock tree are a
smaller part of the delay than at FF. A branch with a long wire after its
buffer therefore keeps less of its lead at FF: the park register files keep
about a third of it and the banks more than half. Every SRAM lies within
the band, the least lead at FF being 32 ps at bank 0's tag SRAM.

The figures below are those of run s13, written by ``make sram-clock-report``
from the flow's own extraction of the final layout at both corners. The
slacks are the worst of all paths that end at the SRAM's inputs or start at
its outputs. Every SRAM meets setup and hold.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 16 16 16

   * - SRAM
     - Lead SS (ps)
     - Lead FF (ps)
     - Input setup SS (ps)
     - Read setup SS (ps)
     - Input hold FF (ps)
   * - ``u_bank_0.u_entry_ram``
     - 68
     - 38
     - 121
     - 466
     - 44
   * - ``u_bank_0.u_tag_ram``
     - 55
     - 32
     - 125
     - 121
     - 35
   * - ``u_bank_1.u_entry_ram``
     - 69
     - 38
     - 154
     - 533
     - 37
   * - ``u_bank_1.u_tag_ram``
     - 72
     - 40
     - 139
     - 144
     - 24
   * - ``u_bank_2.u_entry_ram``
     - 71
     - 41
     - 109
     - 491
     - 31
   * - ``u_bank_2.u_tag_ram``
     - 66
     - 39
     - 120
     - 98
     - 42
   * - ``u_bank_3.u_entry_ram``
     - 69
     - 41
     - 108
     - 526
     - 29
   * - ``u_bank_3.u_tag_ram``
     - 65
     - 40
     - 98
     - 125
     - 27
   * - ``u_park.u_park_high``
     - 119
     - 46
     - 61
     - 583
     - 57
   * - ``u_park.u_park_low``
     - 125
     - 54
     - 205
     - 273
     - 60
   * - ``u_seg_table.u_high``
     - 120
     - 62
     - 26
     - 686
     - 54
   * - ``u_seg_table.u_low``
     - 122
     - 65
     - 25
     - 623
     - 40

Resets
------

Each domain has its own active-low reset pin, ``rst_n`` for the core and
``apb_rst_n`` for APB. Both assertion and release pass through a two-flop
synchronizer (``vtu_reset_sync``) whose flops have no asynchronous clear.
Every other flop is reset synchronously from the synchronized reset, so a
reset never changes inside the setup window of the flops it resets, and every
functional flop becomes a mux-scan flop without an asynchronous pin. A reset
pulse must last at least three cycles of its domain's clock. The synchronized
reset follows the pin by two to three cycles. Only control and valid state is
reset. Wide data registers and SRAM contents are not.

No port accepts a transfer while the logic behind it is in reset.

Core reset alone
~~~~~~~~~~~~~~~~

``rst_n`` is the port's core reset, which the transaction pipeline takes too.
The request and result channels therefore start empty on both sides, and the
result credit count restarts at 8. While the core is in reset, ``req_ready``,
``fill_ready``, ``miss_valid`` and ``res_valid`` are low. A core reset clears:

* every segment valid flop and every cache way-valid flop,
* the miss table, the park lists, the park write queue and the result slots,
* any invalidate that was accepted and not acknowledged,
* every counter.

After the reset the unit sends the reset notice and waits for its answer as
in rule 17, and only then raises ``req_ready``. The APB domain keeps running.
It sees the core reset as a level (``STATUS`` bit 2) and records it in a
sticky bit (``STATUS`` bit 3). An APB command that is running when the core
is reset is abandoned, and a write to ``COMMAND`` while the core is in reset
ends with ``apb_pslverr``. The core may take a command just after its reset
ends and before the APB side sees the reset, so the APB side then waits
until it sees busy and acknowledge low, as after an APB reset, and
``STATUS`` bit 0 reads 1 until then.

APB reset alone
~~~~~~~~~~~~~~~

An APB reset leaves the core running. The core copies each command when it
takes it and always finishes it. The core's busy level is synchronized into
the APB domain, and after an APB reset no command starts until both busy and
acknowledge are seen low. ``STATUS`` bit 0 reads 1 until then. The APB reset
clears the APB side's record of an earlier core reset, so it sets ``STATUS``
bit 3.

Clock gating
------------

The wide registers are clocked through ``vtu_clock_gate``, an integrated
clock gate whose test-enable pin is tied to ``scan_en``. The gated registers
are the request beats, the descriptor fields, the segment copy, the pipeline
stage registers, the forward crossbar and return registers, the miss entries,
the park links, the result slots and the counters. The counters' gates also
open during reset, so that the synchronous clear reaches them.

Scan
----

Scan uses 16 mux-D chains with ``scan_en``, ``scan_in[15:0]`` and
``scan_out[15:0]``. Chains 0 to 14 hold the core flops, and chain 15 holds the
APB flops, so no chain mixes clocks. Every flop is swapped for an ``SDFH``
scan flop after the floorplan, and the chains are stitched by location after
global placement. Once the clock tree is built, each chain is stitched again
in the tree's leaf order, so that neighbouring flops share a leaf buffer or
hang on leaves of one parent. Their clocks then part only at the last stage,
and the shift paths need no hold buffers, where chains cut by location alone
needed about 9,200 (run r18). Because ``SDFHx*`` has only a ``QN`` output,
every stage inverts. In the RTL the ``scan_out`` outputs are tied low until stitching. A
scan shift simulation through every chain is one of the project's own
checks.

Floorplan
---------

Outline
~~~~~~~

The die is a 2:1 rectangle. Its area is worked out from synthesis by the
floorplan script: the area of the standard cells, with every flop counted as
the scan flop that replaces it, plus the area of the 12 macros, divided by
the start utilization of 52%. The core keeps 2.052 um of margin at the sides
and 2.160 um at the top and bottom, and its width is chosen so that the die
is twice as wide as it is tall. The outline is frozen at RTL freeze and
pinned in the level's flow settings, so that later builds keep it. The
grade's compact outline starts at 60.2% instead (see `Compact outline of the
grade`_).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Item
     - ``vtu`` (release 1.0)
     - ``vtu_miss16``
     - ``vtu_1125``
     - Plan estimate
   * - ``MISS_ENTRIES``
     - 8
     - 16
     - 16
     -
   * - Macros (12), um\ :sup:`2`
     - 13,732.9
     - 13,732.9
     - 13,732.9
     - 13,733
   * - Standard cells with scan flops, um\ :sup:`2`
     - 9,909.2
     - 11,204.5
     - 11,207.8
     - 7,400 at 8 entries
   * - Core, um
     - 303.804 x 149.850
     - 311.958 x 153.900
     - 312.012 x 153.900
     - about 285 x 143 at 8 entries
   * - Die, um
     - 307.908 x 154.170
     - 316.062 x 158.220
     - 316.116 x 158.220
     - about 316 x 158 at 16 entries
   * - Die area, um\ :sup:`2`
     - 47,470
     - 50,007
     - 50,016
     - about 49,900 at 16 entries
   * - Start utilization of the pinned outline
     - 51.9%
     - 51.9%
     - 52.0%
     - 52%
   * - North band above the bank stacks, um
     - 53.3
     - 57.3
     - 57.3
     - at least 44

The outline of ``vtu`` came from the floorplan script at its RTL freeze and
is pinned as ``DIE_AREA`` and ``CORE_AREA`` in its flow settings. The
derivative's outline came from the same script on the first synthesis of its
patched RTL on the updated kit (cells of 11,196.8 um\ :sup:`2`, so that 52%
gave a core of 311.958 x 153.900 um). ``make freeze-outline LEVEL=vtu_miss16``
wrote it into the derivative's settings. The grade ``vtu_1125`` synthesizes
the same RTL for 888 ps into cells of 11,207.8 um\ :sup:`2`, so that 52%
gave a core of 312.012 x 153.900 um, and ``make freeze-outline
LEVEL=vtu_1125`` wrote that outline into the grade's settings at its RTL
freeze. The cell areas in the table are those
of the current synthesis on each pinned outline, as the start utilization
check reads them. The height must leave the north band at least 44 um of rows
above the stack of two 46.8 um macros and their 2 um halo.

Placement
~~~~~~~~~

The data flow sets the placement. The north band holds the port registers,
the request logic, the lanes, both crossbars, the result slots and the miss
table, because the 715 north-edge pins feed them. The eight bank macros stand
in four columns, centred along the south edge, page entries at the bottom and
tags above them, pins facing west. Each column has a channel of 16 um on its
west side. The four columns take 197 um of the width. The segment SRAMs stand
against the west edge under the request logic, mirrored so that their pins
face east, and the park register files stand against the east edge under the
miss and fill pins. Every macro has a halo of 2 um.

The plan put all of a bank's logic in its channel. In run r04 the flops of
each bank were held in their channel, which left their logic in the north
band and failed timing by 283 ps (estimate). The bank flops are therefore
placed freely. The channels keep the address and write-back logic that
placement puts there, and the result and way-valid flops, which the return
crossbar reads every cycle, sit in the north band. The SRAM read data reach
the band over the macros on M5 to M7.

Pins
~~~~

The north edge carries the request, result, miss and fill channels, in that
order from west to east. Within a channel the handshake pins come first, then
the data bits from bit 0 upward, which is the order of the transaction
pipeline's own interface. Each channel gets a share of the edge in proportion
to its pin count. Neighbouring pins alternate between M5 and M7, which are
both vertical, so pins on one layer are two places apart (about 0.8 um at a
285 um core). ``clk`` enters at the middle of the south edge. ``rst_n``,
``scan_en`` and core scan chains 0 to 14 are placed at the south-west, and
``apb_clk``, ``apb_rst_n``, scan chain 15 and the APB pins at the south-east.
The full pin list is in :doc:`interface`.

Power grid
----------

Signals route on M2 to M7. M8 and M9 carry power only. The grid is built
from these layers:

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Layer
     - Direction
     - Width and pitch (um)
     - Use
   * - M1, M2
     - along the rows
     - 0.018, one row
     - Cell rails
   * - M5
     - vertical
     - 0.12 every 10.8
     - Sparse straps over the core
   * - M5 (macros)
     - vertical
     - 0.12 every 4.32
     - Straps over each macro, reaching its M4 supply pins
   * - M8
     - horizontal
     - 1.6 every 21.6
     - Straps
   * - M9
     - vertical
     - 1.6 every 21.6
     - Straps and the block's supply pins

Each strap layer crosses the one above it, and they are joined by via stacks
where they cross. The macro grids have a halo of 2 um.

Derivative with 16 miss entries
-------------------------------

``vtu_miss16`` is ``vtu`` with ``MISS_ENTRIES`` = 16. Ports, pin order,
clocks, modes, constraints, the 12 SRAMs, the floorplan's arrangement and
every target are those of ``vtu``. It is built on the updated kit from
synthesis on, so no banned cell is used and the flow's layer RC and the
extraction of every corner carry 10% more capacitance on M1 to M7. Its outline
is given under `Outline`_.

The derivative shares the RTL files of ``vtu``. Its build copies them and
applies two patches, which are proved equal to that RTL at 8 entries. The
first changes the maintenance word of a fill that bypasses the maintenance
queue. The word takes kind, segment, vpn, ppn and permissions
from the fill register, which equal the key of the entry that the fill
matched, so that only the 2-bit page size passes the select over the entries
after the compare. At 16 entries the word's worst end was -84.1 ps in
synthesis without the patch and -22.8 ps with it, and +70.1 ps at placement
(run d1). The word's clock-gate enable stays on the load signal. Taken from
the held fill, it would load words while ``maint_valid`` is low, which the
crossbar ignores but the equivalence proof cannot accept, and the enable's
path keeps +250 ps at placement. The second patch sets the default of
``MISS_ENTRIES`` to 16.

Speed grade at 1.125 GHz
------------------------

``vtu_1125`` is ``vtu_miss16`` closed at 888 ps for the chip's faster grade,
whose port lanes run at 112.5 Gb/s. Function, ports, pin order, edges, modes,
port prefixes, the 12 SRAMs and the floorplan's arrangement are those of
``vtu_miss16``, on the updated kit. The grade's RTL is the derivative's
patched RTL with no patch of its own: synthesis and layout met the period
with every path group at +40 ps or more at placement (run g1), so no path was
restructured and no cycle was added or moved. ``make equiv-patch1125``
proves the grade's RTL equal to ``vtu_miss16``'s. The pipeline table, the
hazard rules of the segment write, the invalidate drain and the fill's
compare, and the pipeline model hold unchanged.

Clock and ports
~~~~~~~~~~~~~~~

``clk`` is the 112.5 Gb/s lane rate divided by 100, 1.125 GHz, taken as
888 ps. Uncertainty stays 28 ps for setup and 8 ps for hold, since jitter
and margin do not shrink with the period, so 860 ps of each cycle are usable.
``apb_clk`` and the scan shift stay at 10 ns. The grade's functional file sets
the core period and reads the shared constraints, whose crossing and reset
limits follow it.

The abutting blocks keep the outside delays of the requirements in
picoseconds, so every inside budget is 53 ps shorter than at 941 ps.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Ports
     - Outside (ps)
     - Inside (ps)
     - Direction
   * - ``req_valid``, ``req_data``, ``fill_valid``, ``fill_data``,
       ``res_credit``, ``miss_ready``
     - 376
     - 484
     - in
   * - ``res_valid``, ``res_data``
     - 424
     - 436
     - out
   * - ``miss_valid``, ``miss_data``, ``req_ready``, ``fill_ready``
     - 471
     - 389
     - out
   * - APB inputs and outputs (10 ns cycle)
     - 4,000
     - 5,972
     - in, out

Every port but ``miss_ready`` has its register at the pin. The port
registers are placed in the rows under their pins and sized by the flow's
repair, with no change to the RTL, and they stay within 30 ps of their mean
arrival.

Sizes and margins at 888 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~

No stage moved, so every size that counts cycles stays as derived under
`Sizes and margins`_. Seven cycles pass from issue to the park unit, so the
park write queue keeps 7 places per lane and the result unit 8 slots. The
miss round trip stays 14 + *a* cycles, and at *a* = 2 the new-page stream is
bounded by 16 / 16 and runs at 0.967 elements a cycle. The credit
turnaround stays five cycles, which is 4.44 ns at this clock. Hit latency
stays 8 cycles, 7.1 ns. Four elements a cycle give 4.50 G elements/s.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - ``vtu_miss16`` (941 ps)
     - ``vtu_1125`` (888 ps)
   * - Hit elements a second, at four a cycle
     - 4.25 G
     - 4.50 G
   * - Hit latency, 8 cycles
     - 7.5 ns
     - 7.1 ns
   * - Park write queue, places per lane
     - 7
     - 7
   * - Result slots
     - 8
     - 8
   * - Miss round trip at *a* = 2
     - 16 cycles, 15.1 ns
     - 16 cycles, 14.2 ns
   * - Credit turnaround
     - 5 cycles, 4.7 ns
     - 5 cycles, 4.4 ns
   * - Macro power, per 64x256 and per 128x64
     - 6 and 3 mW
     - 6.4 and 3.2 mW
   * - Usable part of the cycle
     - 913 ps
     - 860 ps

SRAM clock leads at 888 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~

The lead only moves time between an SRAM's input side and its read side.
Before the grade was built, the input side of bank 3's tag SRAM was read from
``vtu_miss16``'s routed layout: 135.2 ps at SS and 941 ps, above the 69 ps
that the two sides need together when both lose 53 ps. The compare therefore
needs no change in the RTL, and the flow keeps its aim of 60 ps at SS.

The band is derived as under `SRAM clock lead`_, from the grade's final
layout with the flow's extraction (``make sram-clock-report
LEVEL=vtu_1125``). Each SRAM's lead must lie between its lead at FF less its
worst input hold slack at FF and its lead at SS plus its worst input setup
slack at SS. Over all twelve SRAMs the band is 13 ps at FF, set by the low
segment SRAM, to 104 ps at SS, set by the high segment SRAM. The leads lie
within it. The tag SRAMs' read paths end at their own entry SRAMs' write
data, and those paths limit only the difference of the two leads.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 16 16 16

   * - SRAM
     - Lead SS (ps)
     - Lead FF (ps)
     - Input setup SS (ps)
     - Read setup SS (ps)
     - Input hold FF (ps)
   * - ``u_bank_0.u_entry_ram``
     - 53
     - 26
     - 96
     - 471
     - 40
   * - ``u_bank_0.u_tag_ram``
     - 64
     - 37
     - 71
     - 71
     - 30
   * - ``u_bank_1.u_entry_ram``
     - 64
     - 36
     - 87
     - 474
     - 29
   * - ``u_bank_1.u_tag_ram``
     - 74
     - 46
     - 86
     - 87
     - 40
   * - ``u_bank_2.u_entry_ram``
     - 41
     - 20
     - 81
     - 449
     - 34
   * - ``u_bank_2.u_tag_ram``
     - 49
     - 27
     - 77
     - 101
     - 27
   * - ``u_bank_3.u_entry_ram``
     - 76
     - 39
     - 50
     - 431
     - 51
   * - ``u_bank_3.u_tag_ram``
     - 51
     - 31
     - 109
     - 50
     - 42
   * - ``u_park.u_park_high``
     - 91
     - 26
     - 75
     - 517
     - 58
   * - ``u_park.u_park_low``
     - 103
     - 37
     - 138
     - 266
     - 58
   * - ``u_seg_table.u_high``
     - 65
     - 34
     - 38
     - 589
     - 27
   * - ``u_seg_table.u_low``
     - 66
     - 35
     - 38
     - 535
     - 22

These figures come from the layout of run g1, which the grade's sign-off
judged. They rest on the typical-only SRAM views and are estimates.

Outline and threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's outline came from the floorplan script on its own synthesis and
is given under `Outline`_. The SLVT share is limited to 25% of cells, and the
aim at freeze is at most 15%, so that a later ECO still has room. The grade
used 8.7% at placement and 5.7% after routing (run g1).

Compact outline of the grade
----------------------------

``vtu_1125_compact`` is the grade on a smaller die, for a chip floorplan that
wants the port units smaller. It places the grade's synthesized netlist under
the grade's constraints, so its RTL, netlist, clocks, ports, pin order,
edges, modes, SRAMs and targets are the grade's. Only the outline and its
start utilization are its own: at least 60%, against 52% for the other
levels. The released levels keep their RTL, scripts and databases.

Die and margins
~~~~~~~~~~~~~~~

The floorplan script works the outline out as for every level. The grade's
cells take 11,207.8 um\ :sup:`2` with scan flops and the macros
13,732.9 um\ :sup:`2`, 24,940.7 um\ :sup:`2` in all. At a start
utilization of 60.2% the core needs 41,430 um\ :sup:`2`. With the margins of
2.052 um at the sides and 2.160 um at the top and bottom and a 2:1 die, the
core is 290.142 um wide (5,373 sites) and 529 rows, 142.830 um, high. Its
start utilization is 60.2%. At 60.0% the script would round the height up to
530 rows and 59.97%, under the floor, so the level's setting is 60.2%.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - ``vtu_1125_compact``
     - ``vtu_1125``
   * - Core, um
     - 290.142 x 142.830
     - 312.012 x 153.900
   * - Die, um
     - 294.246 x 147.150
     - 316.116 x 158.220
   * - Die area, um\ :sup:`2`
     - 43,298.3 (goal at most 43,600)
     - 50,015.9
   * - Start utilization
     - 60.2%
     - 52.0%
   * - North band above the bank stacks, um
     - 46.3
     - 57.3
   * - Bank columns, um
     - 48.62 to 245.62
     - 59.56 to 256.56
   * - Free width from the segment SRAMs to the first bank macro, and from
       the last bank macro to the park files, um
     - 45.8 and 38.2
     - 56.8 and 49.1
   * - North pin pitch, um
     - 0.406
     - 0.436

The north band is the core's height less two 46.8 um bank macros, the
0.96 um gap between them and the 2 um halo. The bank columns keep their
size and stay centred, so the lookup routes between the forward crossbar and
the banks keep their length. The lost width comes out of the free width
beside the columns and the band's depth. The outline was pinned at the
level's RTL freeze by ``make freeze-outline LEVEL=vtu_1125_compact``.

Regions and densities
~~~~~~~~~~~~~~~~~~~~~

The arrangement is the grade's. The placer keeps the miss table in the
band's result end beside the lookup crossbar, and the park logic under the
miss and fill pins and over its register files. A region that held the
table at the east end under its pins made every trial placement worse
(run c1), so the level has none. The band's density after placement, in
cells whose centre lies in each part over its area outside the macros and
halos:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Part of the band
     - ``vtu_1125_compact`` (run c1)
     - ``vtu_1125`` (run g1)
   * - Request end, under the request pins
     - 46.9%
     - 37.5%
   * - Result end
     - 56.5%
     - 54.1%
   * - Miss and fill end
     - 49.2%
     - 38.0%
   * - East strip above the park files
     - 39.7%
     - 50.0%
   * - Whole band
     - 51.4%
     - 44.4%

The grid keeps its pitch. The static drop at the trial rose by about a fifth
in the band's worst spots and a tenth on average, so no strap was added.

Figures that differ from the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed layout of run c2 differs from the grade's (run s7) in these
figures. The rest, hits, latency, the new-page stream, coverage and mutants,
are the grade's, since the netlist is the same.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``vtu_1125_compact`` (run c2)
     - ``vtu_1125`` (run s7)
   * - Setup slack at SS
     - +23.5 ps (estimate)
     - +31.1 ps (estimate)
   * - Hold slack at FF
     - +10.2 ps (estimate)
     - +9.2 ps (estimate)
   * - Static drop at TT
     - 1.95% (estimate)
     - 1.17% (estimate)
   * - Power at TT
     - 118.4 mW (estimate)
     - 118.2 mW (estimate)
   * - Cells after routing
     - 77,012
     - 77,849
   * - Hold buffers
     - 3,348
     - 3,724
   * - Routed wire length
     - 862,371 um
     - 835,455 um
   * - Port flops from their mean arrival
     - 10.3 ps
     - 20.1 ps

Reset token ECO
---------------

``vtu_token_eco`` removes the agent protocol's one known weakness. Without a
token, the unit cannot tell the agent's answer to an earlier reset notice
from the answer to the latest one, so after a second core reset the old
answer ends the new wait. The unit then takes fills and invalidates that the
agent already dropped or took as done at the second notice. The released
levels therefore ask the chip to keep core resets apart until each answer is
taken. With the token, the chip may reset the core at any time.

The change is a functional ECO on the routed database of ``vtu_eco``, the
frozen design after the kit update, at 941 ps. Ports, pins, clocks, macros,
the outline and every timing budget are those of ``vtu_eco``. The released
levels keep their RTL, scripts, testbench and databases, and keep the
restriction.

Token
~~~~~

The miss table holds an 8-bit reset token. It counts core resets and is
advanced by one in the first cycle of each core reset, so its value is
stable well before the reset ends. The reset notice carries it in its
``vpn`` bits 7:0 (``miss_data[18:11]``, 0 in the released levels), and the
agent must echo it in the notice answer's ``vpn`` bits 7:0
(``fill_data[16:9]``, ignored in the released levels). The notice and the
answer compare read the same register, so the notice always carries the
value that the unit waits for.

The answer compare works on the registered fill message beside the existing
permission compare. A fill fault whose permission bits are 2'b11 is always
an answer, whatever its token, and is never handled as a fill or a fault of
an entry. While the unit waits after a core reset, only an answer that
echoes the current token ends the wait. Any other answer is dropped and
counted as a dropped fill, as is an answer that arrives while the unit runs.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Register
     - Bits
     - Function
   * - ``u_miss_table.reset_token``
     - 8
     - Reset token, in the scan chains
   * - ``u_miss_table.core_reset_seen_n``
     - 1
     - The core reset one cycle earlier, to find the first cycle of a reset
   * - ``u_apb_reset_core_sync``
     - 2
     - ``apb_rst_n`` synchronized to ``clk``, plain flops outside the chains

Reset of the token
~~~~~~~~~~~~~~~~~~

The token must survive a core reset, so the core reset does not clear it.
It is cleared only while the core reset and the APB reset are asserted
together. For that, ``apb_rst_n`` enters the ``clk`` domain through a second
two-flop reset synchronizer, which only the token reads. The unit cannot tell
an overlap of the two resets from a chip reset, so the two must be asserted
together only when the agent and its fill channel are reset too, which is
the case at power-on and at a chip reset. An APB reset alone leaves the
token, and a core reset inside an APB reset alone breaks the rule.

The token repeats after 256 core resets, and each reset advances it whether
or not its notice was sent. Fewer than 256 core resets must therefore lie
between a notice and the unit taking its answer, the time that the answer
spends in the fill channel included. An answer held back longer can
match the current token again and end the wait too early.

Verification
~~~~~~~~~~~~

The agent protocol model checks the token at 2 bits, the smallest width at
which old answers collide, with core resets during the wait, an APB reset
alone and a chip reset (see :doc:`protocol_models`). The testbench adds runs
with two and three core resets before an answer, old answers in flight across
a reset and arriving late, an answer with a wrong token while running, an APB
reset alone during the wait, an answer held across 255 core resets, and an
access in the first cycle after the answer. It checks that each notice
carries the token that the wait ends on. The four-state reset check applies
both resets and requires the token to be known.

Sizes and margins
-----------------

Park write queue
~~~~~~~~~~~~~~~~

The park register files take one element a cycle, but four lanes can miss
every cycle. Nothing after issue may wait, so every element that can miss
must have a place reserved at issue. A group reserves one place in the queue
of each of its lanes when it issues in cycle 1. The result of its lookup
reaches the park unit in cycle 7, where the places of lanes that did not miss
are returned, and the reservation count is registered, so the place can be
reserved again in cycle 8. A stream that hits every time therefore holds the
places of the groups issued in seven cycles, and a queue of 7 places per lane
(28 in all) lets it issue a group every cycle. The design review asked for at
least 24 places. A stream that misses every time fills the queues and then
issues whenever every lane queue has a free place again, which is about one
element a cycle.

Park buffer and miss entries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The park buffer holds 128 elements, the size of the two register files. A
group reserves four park entries at issue, and hits, errors and replays give
them back, so the park buffer never overflows.

The miss table has ``MISS_ENTRIES`` entries, which the plan allows from 8 to
24 and sets after the first synthesis to bring the design nearest to 50,000
placed cells. Run r01 placed 77,453 cells with 16 entries and run r02 68,306
with 8, so the count of ``vtu`` is 8. The derivative ``vtu_miss16`` has 16
entries, the table that the requirements name (see `Derivative with 16 miss
entries`_). The count is also the hit-under-miss depth, the number of
distinct pages that can be outstanding at the agent at once. The ``entry``
field of a miss request has 5 bits, enough for 24 entries.

In a stream with a new page for every element, every entry is in use, and
each new page waits on the unassigned list for the next entry that frees. An
entry then comes back to the probe 14 + *a* cycles after it was allocated,
where *a* is the agent's answer time, counted from the transfer of the miss
request to the transfer of its fill. The round trip is made up as follows.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Step
     - Cycles
   * - Miss request loaded into the miss output register after the probe,
       and transferred
     - 2
   * - Agent's answer
     - *a*
   * - Fill register, with the compare in the next cycle
     - 1
   * - Cache write, from its acceptance in the cycle after the compare to
       its done pulse
     - 5
   * - Matchable window after the done pulse (``LOOKUP_DRAIN_CYCLES``)
     - 3
   * - Release of the entry (rule 4)
     - 1
   * - Second probe of the oldest unassigned element, which takes the
       entry from its refilled pool place
     - 2
   * - Round trip
     - 14 + *a*

Such a stream therefore runs at ``MISS_ENTRIES`` / (14 + *a*) elements a
cycle, and never faster than the park write rate of one element a cycle. The
testbench's agent presents each fill in the cycle after it takes the request,
so *a* is 2, and with 8 entries the bound is 8 / 16 = 0.500 element a cycle.
With 16 entries the bound is 16 / 16, the park write rate. The full run
measures the stream sustained: four strided gets of 3,000 elements back to
back on pages never touched, from the result of element 4,000 to 300 cycles
before the last result. A fill that the unit delays by holding
``fill_ready`` low counts against the figure. The run counts the entries in
use with the table full against the level's count, and requires at least the
smaller of the bound less 0.01 and 0.9. With 16 entries the stream runs
somewhat below the bound, at 0.967, with every fill transferred two cycles
after its request and ``fill_ready`` never low.

A stream that misses on fewer pages merges into the entries and runs at the
park write rate of one element a cycle. The full run requires at least 0.98.

Result slots and credits
~~~~~~~~~~~~~~~~~~~~~~~~

A group holds a result slot from its issue in cycle 1 until its beat is
loaded into the output register in cycle 7, and the freed slot can be given
to a group that issues in cycle 8. A stream of hits therefore needs seven
slots, and the unit has 8 (``RESULT_SLOTS``). Issue needs one free slot
beyond the replays in flight, and two while replays wait, because a replay
holds a slot in reserve until it reaches the result stage. A hit stream can
therefore lose issue cycles while replays run. Results that wait for a
credit keep their slots and stop issue once every slot is in use.

The credit count starts at 8, the depth of the transaction pipeline's receive
buffer. Inside the unit a credit pulse is registered, added to the count in
the next cycle and used by a beat that is transferred one cycle after that.
A beat transferred in cycle *T* can therefore give its credit to the beat of
cycle *T* + 8 only if the pipeline returns it by cycle *T* + 5. With that
turnaround the channel carries one beat a cycle.

Port timing
~~~~~~~~~~~

Every output comes from a flop and every input goes to a flop, with one
exception. Budgets count from the mean clock arrival at the port registers.
With 28 ps of setup uncertainty, 913 ps of each 941 ps cycle are usable.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Ports
     - Outside (ps)
     - Inside (ps)
     - Direction
   * - ``req_valid``, ``req_data``, ``fill_valid``, ``fill_data``,
       ``res_credit``, ``miss_ready``
     - 376
     - 537
     - in
   * - ``res_valid``, ``res_data``
     - 424
     - 489
     - out
   * - ``miss_valid``, ``miss_data``, ``req_ready``, ``fill_ready``
     - 471
     - 442
     - out
   * - APB inputs and outputs (10 ns cycle)
     - 4,000
     - 5,972
     - in, out

The exception is ``miss_ready``, which enables the miss output register
directly. A registered ready would arrive a cycle late, and the register
would offer a transferred message again in the next cycle. The pin drives the
clock gate of the 64 data flops, ``miss_valid`` and the flops that record
which message was sent. The plan estimates this path at about 560 ps of the
913 ps, 376 ps of it outside the block.

Hold at the SRAM inputs
~~~~~~~~~~~~~~~~~~~~~~~

The 12 macros have 2,546 input pins besides their clocks. With zero clock
skew, these inputs would miss hold at FF by about 21 ps (50 ps of hold and
8 ps of uncertainty). Placing the SRAM clock pins about 60 ps ahead
of the registers that launch their inputs leaves a margin of about 39 ps
without hold buffers. The same offset gives the way compare in cycle 5 the
60 ps back, since the read data appear that much earlier. The HB hold-buffer
cells are allowed for whatever repair remains. These figures rest on the
typical-only macro views and are estimates.

IR drop
~~~~~~~

The macros draw 6 mW for each 64x256 and 3 mW for each 128x64 (60 mW in all),
and the logic about 40 mW, which is about 143 mA at 0.7 V. The static drop
from the M9 straps to any cell or macro pin must stay within 3% of 0.7 V
(21 mV) on each rail at TT.

Threshold voltage
~~~~~~~~~~~~~~~~~

Flops and clock buffers are LVT, other cells RVT by default, and SLVT cells
are used only on failing paths. The specification's limit is 25% of cells in
SLVT. The frozen design may use at most 15%, which leaves 10 points for the
repairs of the kit update. Run r06 used 4.2% after placement, before the
clock tree and routing. At freeze, the north-band
and crossbar routes keep at least 47 ps (5% of the period) of setup slack for
the same reason.
