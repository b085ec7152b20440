Protocol models
===============

The miss handling of the unit is checked by two Murphi models in ``model/``,
at the smallest size at which requests collide. The agent protocol model contains the
messages between the unit and the translation agent, with the core reset, the
APB reset, the chip reset and the reset token of ``vtu_token_eco``. The miss
pipeline model follows the miss table, the park buffer and the cache banks
cycle by cycle. Both are checked with rumur. The rules of the specification,
section *Misses, fills and replay*, were checked with them, and the rules
listed below were decided while they were written.

Running the models
------------------

You run the models with ``make model``. It is not part of CI. The target
needs rumur (Debian package ``rumur``) and a C compiler. For each model it
generates the verifier in ``build/model/``, compiles it with ``cc -O2 -mcx16``
and runs it on two threads with a limit of five minutes. The verifier prints
its progress and its result, and the log stays in ``build/model/``. The target
fails when a model reports an error, does not finish in time, or cannot be
built.

The same target checks the model of the released levels, a copy of the agent
protocol model with the constants that the released levels' rules need, which
must pass like the models themselves. It then checks the counterexamples. Each
one is a copy of a model in which a constant selects the rule of the plan or a
wrong rule, and it must fail with its own message. A counterexample that
passes, or that fails for another reason, fails the target. The
counterexamples run on one thread, so that the search finds the same shortest
trace on every run, and the trace is kept in ``build/model/NAME.log``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Target
     - Work
   * - ``model``
     - Both models, the model of the released levels, then every
       counterexample
   * - ``model-run-agent_protocol``, ``model-run-miss_pipeline``
     - One model with the rules of the specification
   * - ``model-variant-agent_protocol_released``
     - The agent protocol model without the reset token, as in the released
       levels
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
invalidates come at any time, also while the unit waits for the notice answer.

Resets and the reset token
~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset comes at any time, also while the notice waits in the miss output
register and while the unit waits for the answer. It clears the entries, the
miss output register, the invalidate in progress, the held invalidate and a
pending acknowledgement, and it leaves the fill channel and the agent as they
are. The unit advances its token by one and then sends the notice with the
token. The agent echoes the token in its answer, in the low bits of the page
number. The wait ends only on the answer with the current token, and every
other answer is dropped, whether the unit waits or runs.

The agent may take a second notice before it has answered the first. It then
owes two answers. It may send the earlier one at any time or drop it, and it
sends the latest one after its last fill for an old miss. At a third notice
it drops the oldest answer that it owes.

The agent is bounded as the integration notes bound it. A core reset that
would bring the token back to the value of an answer that the agent still
owes, or that is still in the fill channel, does not come. So fewer than four
core resets, the number of token values, lie between a notice and the moment
the unit takes or the agent drops its answer.

An APB reset alone leaves the core running, and the core finishes a command
that it took, so it changes no state of the model and keeps the token. A chip
reset asserts both resets together. It resets the agent and empties the fill
channel, and it clears the token, so the model returns to its start state.

A message that the receiving state does not expect stops the check with an
assertion. Ghost bits mark a fill for a request from before a core reset, and
an invalidate or acknowledgement that the agent took as done at a notice. The
model checks the properties in the table below. It has 218,464 states and
finishes in about 3 s.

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
   * - Ownership
     - No fill for a miss from before a core reset reaches a miss made after
       it, and a notice answer is never taken as a fill, whatever its token.
   * - Data
     - The agent never takes an acknowledgement for an invalidate that it
       took as done at a notice, so every acknowledged invalidate was
       drained by the unit. A stale translation could survive an invalidate
       that the agent took as done only through such an acknowledgement or
       through a fill from before the reset, which the ownership check
       covers.
   * - Reset
     - No request leaves before the notice is answered.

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

Decisions in the agent protocol model
-------------------------------------

The following choices were made for the model of the reset token.

* The token has two bits in the model and eight in the design. At the
  model's size at most four answers are outstanding, two that the agent owes
  and two in the fill channel. Two bits are the smallest width that gives
  each of them its own value under the bound, and an old answer still
  carries the current token again after four core resets.
* A core reset is one step. The design advances the token in the first cycle
  of the reset and loads the notice after the reset ends, so the notice and
  the compare always see the same value, and the step keeps that order.
* The APB domain holds no state of the miss protocol. The APB reset alone
  matters only because it must not clear the token, and the model shows it
  as a step that changes nothing.
* A chip reset resets the unit, the agent and the fill channel in one step,
  as the integration notes require when both resets are asserted together.
  The model's start state is the state after a chip reset.
* The agent owes at most two answers, which is enough for it to send an
  earlier answer after a later one. That order is the one that tests the
  decode of the answer while the unit runs.
* Stale fills and cancelled invalidates are marked with ghost bits, which
  need no epoch counter and so cannot alias after several resets.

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
     - 218,464
     - 3 s
     - No error
   * - ``agent_protocol_released``
     - 7,321
     - below 1 s
     - No error
   * - ``miss_pipeline``
     - 2,478,894
     - 194 s
     - No error

The figures are from one run of ``make model`` on two threads on a shared
machine, with the model of the reset token. The counterexamples below are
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
       after the notice, although the agent took it as done there.
   * - ``token_off``
     - The notice carries no token, and core resets come while the unit
       waits. An answer to an earlier notice ends the wait, and an
       invalidate that the agent took as done is acknowledged.
   * - ``token_off_fill``
     - The same rule without agent invalidates. A late answer to an earlier
       notice ends the wait, and a fill for a miss from before the reset
       arrives while the unit runs.
   * - ``token_bound``
     - The agent holds an answer across four core resets. The token wraps to
       the answer's value, and the failure is that of ``token_off``.
   * - ``answer_by_token``
     - An answer is recognised by its token as well as its permission bits.
       An earlier answer that arrives while the unit runs is taken as a fill
       fault.
   * - ``apb_reset_token``
     - An APB reset alone clears the token. The unit waits for a token that
       no notice carried (deadlock).
   * - ``both_resets_agent``
     - Both resets are asserted together without a reset of the agent. The
       cleared token equals that of an old answer, and the failure is that of
       ``token_off``.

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
   * - ``token_off``
     - The agent takes the notice after power-on. The core is reset again
       before the agent answers, and the unit waits for the second answer.
       The agent answers the first notice and sends a page invalidate. The
       unit takes the first answer, which ends its wait, accepts the
       invalidate and loads the second notice. The agent takes the second
       notice and with it takes the invalidate as done. The unit drops the
       second answer, completes the invalidate and acknowledges it. With
       the token the unit drops the first answer and the invalidate.
     - ``reset_before_answer``
   * - ``token_off_fill``
     - The core is reset while the agent still owes the answer to the first
       notice, so it owes two answers and sends the second. The unit runs
       and sends a request for page A, which the agent takes. The core is
       reset a third time, and the agent now sends the answer to the first
       notice, which ends the wait, and then the fill for page A.
     - in part by ``late_old_answer`` and ``three_resets``. No run sends a fill for a request that the unit made between two resets.
   * - ``token_bound``
     - As ``token_off``, with four core resets between the first notice and
       its answer.
     - ``answer_255``, at the bound of 255 core resets
   * - ``answer_by_token``
     - The agent owes two answers after two core resets. It sends the answer
       to the second notice, which ends the wait, and then the answer to the
       first, which the unit takes as a fill fault for the page whose low
       number bits equal the old token.
     - ``late_old_answer``
   * - ``apb_reset_token``
     - After a core reset the unit loads the notice with token 1. An APB
       reset alone then clears the token. The agent answers with token 1,
       which the unit drops, and the unit waits forever.
     - ``apb_reset_wait``
   * - ``both_resets_agent``
     - The agent takes the notice after power-on. Both resets are asserted
       together without a reset of the agent, and the token is cleared to
       the value of the notice just taken. The rest is as in ``token_off``.
     - not covered: the testbench takes both resets together as a reset of the agent too, as the integration rule requires

Open points
-----------

The released levels have no reset token. Their rule that ``rst_n`` is not
asserted again before the answer to the previous notice has been taken stays,
and their model, ``agent_protocol_released``, leaves out a core reset while
the notice is pending or the unit waits. The reset token closes this point for
``vtu_token_eco`` only. No testbench run covers a core reset during the wait
yet.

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
* The APB side and its handshake with the core. The APB reset alone is a step
  that changes nothing.
* The cycles of a reset, the reset synchronizers and the overlap of a core
  reset with an APB reset other than at a chip reset.
* The token's eight bits, which the model reduces to two, and the 256 core
  resets of the design's bound, which become four.
* An agent that owes more than two notice answers.
