Protocol models
===============

The miss handling of the unit is checked by two Murphi models in ``model/``,
at the smallest size at which requests collide. The agent protocol model contains the
messages between the unit and the translation agent. The miss pipeline model
follows the miss table, the park buffer and the cache banks cycle by cycle.
Both are checked with rumur. The rules of the specification, section
*Misses, fills and replay*, were checked with them, and the rules listed
below were decided while they were written.

Running the models
------------------

You run the models with ``make model``. It is not part of CI. The target
needs rumur (Debian package ``rumur``) and a C compiler. For each model it
generates the verifier in ``build/model/``, compiles it with ``cc -O2 -mcx16``
and runs it on two threads with a limit of five minutes. The verifier prints
its progress and its result, and the log stays in ``build/model/``. The target
fails when a model reports an error, does not finish in time, or cannot be
built.

The same target then checks the counterexamples. Each one is a copy of a model
in which a constant selects the rule of the plan or a wrong rule, and it must
fail with its own message. A counterexample that passes, or that fails for
another reason, fails the target. The counterexamples run on one thread, so
that the search finds the same shortest trace on every run, and the trace is
kept in ``build/model/NAME.log``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Target
     - Work
   * - ``model``
     - Both models, then every counterexample
   * - ``model-run-agent_protocol``, ``model-run-miss_pipeline``
     - One model with the rules of the specification
   * - ``model-cx-NAME``
     - One counterexample (names below)

Agent protocol model
--------------------

The unit is reduced to two miss entries over two pages. A miss allocates an
entry, the entry's request goes through the miss output register, and the
elements of a filled entry leave at some later time. The miss output register
is emptied only while ``miss_ready`` is high, and the agent holds
``miss_ready`` low while its fill output, two messages deep, is full. The
fill channel is a FIFO that the unit empties while ``fill_ready`` is high.

The agent answers each request with a fill or a fill fault, the oldest request
first for each page. It sends page and segment invalidates, and it answers the
reset notice with a fill fault whose permission bits are both set. Software
invalidates and core resets come at any time, except that a core reset is not
repeated while the unit waits for the notice answer (see *Open points*).

A message that the receiving state does not expect stops the check with an
assertion. The model checks the properties in the table below. It has 20,619
states and finishes in about a second.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Check
   * - No deadlock
     - From every state, with no new miss and the agent answering at once,
       every message is taken and every entry frees within 40 steps.
   * - Every miss answered exactly once
     - A fill or fill fault must find a waiting entry of its page.
   * - Acknowledgement after the drain
     - An invalidate completes only when every entry it marked has freed, and
       only then is its acknowledgement loaded.
   * - One unacknowledged invalidate
     - The agent never has two, and the unit never takes a second one while
       its first is in progress or held.
   * - Reset
     - No request leaves before the notice is answered, and no fill for a miss
       from before the core reset reaches a miss made after it.

Miss pipeline model
-------------------

The pipeline model follows one cycle per rule. Its stages are the front
register (the output of stage 2, held by ``front_hold``), the arbiter in
cycle 3, the bank read in cycle 4, the way compare in cycle 5 and the probe in
cycle 6. The model contains the bank arbiter with maintenance ahead of
lookups, the cache, the one-cycle fill compare with its allocate-or-wake
decision, the park write queue, the park lists with the count of each entry,
the unassigned list, replay, the matchable bit and its window, invalidates
from the agent and from software with their drain and acknowledgement, the
register that holds an agent invalidate behind a software one, and the
segment write with its quiesce. It has only the stalls that the specification
states: the front-end hold, and ``fill_ready`` while the maintenance queue is
full.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Model
     - Design
   * - Lanes
     - 2
     - 4
   * - Pages (each in its own bank)
     - 2
     - any
   * - Page sizes of the segment
     - 2
     - 4
   * - Miss entries
     - 2
     - ``MISS_ENTRIES``
   * - Park buffer entries
     - 4
     - 128
   * - Park write queue places
     - 4
     - 28
   * - Invalidates of one page between idle points
     - 1
     - any

Each element carries a ghost record of its page, its page size and the
invalidate epoch of its bank read. The epoch of a page counts the cache clears
of that page, so it stands for the cycle in which the element read the bank.
The translation an element takes carries the page, page size and version that
the agent gave it. The agent may answer with the translation it read before a
software invalidate, which is the race that a software invalidate has with a
fill already on its way.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Check
   * - Ownership
     - An element takes a translation of its own page and page size, at the
       probe for a hit and at replay for a parked element.
   * - Data
     - An element never takes a translation older than an invalidate whose
       cache clear came before its bank read.
   * - Drain
     - When an invalidate completes, no element in the pipeline, the write
       queue or the park buffer still holds a translation older than it.
   * - Window
     - When a filled entry stops being matchable, no lookup that read the bank
       before the fill write is still on its way to the probe.
   * - Matchable entries
     - At most one matchable entry exists for a key.
   * - Fill matching
     - Every fill finds its waiting entry, and no way older than the last
       invalidate is left in the cache when the unit is idle.
   * - Liveness
     - From every state with an empty lookup pipeline, with no new work and
       the agent answering at once, the unit is idle within 40 cycles. The
       result is a state that ordinary cycles also reach, so the check adds no
       states. Rumur also reports a deadlock.

Order is checked where the specification states it. The acknowledgement
follows the drain, and a fill goes to the older of two waiting entries of its
page. A fill compared before an invalidate must reach the cache before that
invalidate's clear, or the data and stale-way checks fail. The unassigned list is a FIFO in the model, so its order is kept by
construction and is not checked separately.

With the rules of the specification the model has about 2.5 million states.

Rules that came from the models
-------------------------------

The following rules of the specification were decided while the models were
written, and the models pass with them.

* An entry counts its elements from the probe to the replay, those in the park
  write queue included. It frees only when its count is zero, it is not
  matchable and its fill has been written. The invalidate drain waits on the
  same count.
* A filled entry stays matchable until the lookups that read the bank before
  the fill write have probed. With the lookup read in cycle 4, the probe two
  cycles later and the bank held for the fill's read and write, that is the
  end of the write cycle in the model. The design probes ``lookup_result`` one
  cycle later, so its window ends one cycle after the write. A longer window
  is harmless for fills.
* In the cycle of a fill compare the fill is applied first, so a probe for the
  same key merges into the entry just filled. After a fill fault, or an
  invalidate accepted in that cycle, the probe allocates a new entry.
* A fill matches waiting entries only, by segment and virtual page number,
  and goes to the older of two waiting entries of the same page. The agent
  answers requests for one page in request order.
* A fill for an entry that an invalidate made unmatchable while it waited
  completes its elements but writes no cache way.
* An invalidate makes every entry it covers unmatchable when it is accepted,
  waiting, filled and faulted entries alike, and marks them for its drain.
  Keeping them matchable until the lookups have drained lets a stale
  translation back into the cache.
* An agent invalidate that arrives during a software invalidate is held in a
  register, and ``fill_ready`` never waits for an acknowledgement.
* Unassigned elements keep their order, because a new miss that does not
  merge joins them while any wait.
* The agent sends no invalidate between taking a reset notice and sending its
  answer, and at the notice it takes every unacknowledged invalidate as done.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - Run
     - States
     - Time
     - Result
   * - ``agent_protocol``
     - 20,619
     - 1 s
     - No error
   * - ``miss_pipeline``
     - 2,478,894
     - 171 s
     - No error

Times are for two threads on a shared machine. The counterexamples below are
the rule of the plan or a wrong rule, each selected by a constant. Every one
fails within a few seconds, except ``case1_ownership``, in which deadlock
detection is off so that the search runs on to the ownership failure, which
takes about 100 s.

The constant ``PLAN_SEGMENT_WRITE`` selects the plan's segment write, which
writes the entry and invalidates the segment without waiting for the unit to
empty. An earlier version of the model, without the agent's late answers, was
explored with it to 3.57 million states in ten minutes without a failure, and
the run did not finish. Because a fill goes to the older of two waiting
entries of its page, an old fill never reached an element checked under the
new page size in that part. The specification keeps the quiesce, and
``make model`` does not run this variant.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Name
     - Rule and failure
   * - ``case1_lost``
     - The plan's free rule, which frees an entry whose park list is empty and
       which is not matchable. A parked element is never woken (deadlock).
   * - ``case1_ownership``
     - The same rule. An element replays with the translation of another page.
   * - ``early_window``
     - The window closes at the fill compare. A lookup that read the bank
       before the fill write misses the entry and asks the agent again.
   * - ``late_invalidate``
     - Invalidated entries stay matchable until the lookup drain, with the
       fill window four cycles long. A stale way is left in the cache.
   * - ``unmatchable_fill``
     - A fill for an entry that was invalidated while it waited writes the
       cache. A stale way is left in the cache.
   * - ``case4_hold``
     - The plan's rule that ``fill_ready`` holds back a second agent
       invalidate. The miss and fill channels deadlock.
   * - ``case4_hold_software``
     - The same rule with software invalidates. Deadlock.
   * - ``case5_reset``
     - The unit runs on after sending the notice, without waiting for the
       answer. A late fill for an old miss reaches a new miss.
   * - ``case5_reset_invalidate``
     - The same rule. An invalidate sent before the reset is acknowledged
       after the notice, which the agent does not expect.

Counterexample scenarios
------------------------

Each scenario is given at the model's size. The testbench reproduces them at
full size in the runs named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Name
     - Scenario
     - Testbench run
   * - ``case1_lost``
     - Two elements of page A miss and allocate one entry. The fill arrives
       and both replay. A third element of page A read the bank before the
       fill write, merges in the write cycle and is still in the park write
       queue when the window closes. The entry has an empty list and frees in
       the cycle in which the element joins that list, so it never replays,
       and a segment write that waits for the unit to empty never completes.
     - ``full``, ``model_cases``
   * - ``case1_ownership``
     - Two groups each carry one element of page A and one of page B. The
       first group allocates an entry for A and one for B, which fills the
       table. A software invalidate of A makes A's entry unmatchable, so the
       A element of the second group goes to the unassigned list, and its B
       element merges into B's entry. The agent answers B with a fill fault.
       The first B element replays while the second is still in the park
       write queue, and B's entry frees with an empty list in the cycle in
       which the second B element joins that list. The unassigned A element
       takes the entry and asks for A again, the entry is filled with A's
       translation, and the B element replays with it.
     - ``model_cases``
   * - ``early_window``
     - A lookup of page A reads the bank just before the fill of A's entry
       takes the bank, and probes after the entry stopped matching. It
       allocates a second entry and a second request for A.
     - ``conflicts`` (fill and probe of one page swept over a cycle), and the
       bench's check that no request is repeated
   * - ``late_invalidate``, ``unmatchable_fill``
     - Page A waits for its fill. A software page invalidate of A is accepted
       and clears the cache. The agent's fill for A, read before the change,
       arrives after the clear and is written into the cache, where a later
       lookup hits it.
     - ``model_cases`` (a software invalidate, then a fill read before
       it), and ``random``
   * - ``case4_hold``
     - Page A waits for its fill. The agent sends two page invalidates and
       then the fill. The unit accepts the first invalidate, whose drain
       waits for A's fill, and holds ``fill_ready`` low for the second, so
       the fill never arrives. The same hold stops the acknowledgement when a
       request waits in the miss output register and the agent keeps
       ``miss_ready`` low for its untaken fills.
     - ``miss_ready``
   * - ``case4_hold_software``
     - As ``case4_hold``, with a software invalidate of A in place of the
       first agent invalidate.
     - ``model_cases``
   * - ``case5_reset``
     - A request for page A is taken by the agent. A core reset follows, and
       after the notice a new miss on A sends a new request. The agent then
       answers the old request, and that late fill completes the new miss.
     - ``core_reset``
   * - ``case5_reset_invalidate``
     - The agent sends a page invalidate before it has taken the reset
       notice. The unit, which does not wait for the answer, accepts the
       invalidate and acknowledges it after the notice, but the agent took it
       as done at the notice.
     - ``core_reset``

Open points
-----------

The unit cannot tell the answer to an earlier reset notice from the answer to
its latest one. When a second core reset comes before the first answer is
taken, the old answer ends the new wait, and an invalidate that the agent sent
after it is acknowledged although the agent took it as done at the second
notice. The agent protocol model therefore leaves out a core reset while the
unit waits for its answer. The chip's reset sequencing must guarantee this,
or the notice and its answer need a token that survives a core reset. No
testbench run covers this case.

An element is counted as gone when it takes its translation. Results that
wait in a result slot for a credit hold their physical address after the
acknowledgement of an invalidate.

What the models leave out
-------------------------

* The result stage, result slots and credits.
* More than one segment. A segment invalidate covers both pages of the model.
* Bank conflicts between distinct pages of one bank, since each page has its
  own bank.
* The segment table and the copy of the segment held for issue. A group enters
  the front register directly.
* The 64-set scan of a segment invalidate, which the model makes one
  two-cycle bank operation, and the exact maintenance timing of the banks.
* More than one invalidate of a page between two points at which the unit is
  idle, and more than 4 elements in flight.
* The APB side and its handshake with the core.
