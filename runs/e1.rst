e1: kit-update ECO on the frozen database
==========================================

e1 is ``make eco-all`` on the frozen layout of r18 (signed off in s3), at commit eadb64f. The kit update bans
every 0.33-drive cell and every AOI or OAI cell of five or more inputs, and raises wire capacitance per unit
length by 10% on M1 to M7. ``make kit-update`` derived 102 banned cells of the kit's 633 (34 in each threshold)
and the updated extraction rules, in which 3,059 capacitance coefficients of M1 to M7 changed and none of M8 and
M9. Timing through the SRAMs rests on their typical views, so those slacks are estimates.

Damage before any change
------------------------

The frozen layout was extracted with the derived rules and timed unchanged. It lost 5.7 ps of setup at SS and
kept every other margin. It holds no 0.33-drive cell, since the flow bars every fractional drive but the hold
cells, and 16 banned ``AOI221x1`` instances (5 inputs). The long routes that the requirements name keep more
than 130 ps:

==========================================  ===============  ===============  ===============
Figure (ps)                                 Frozen, kit RC   Frozen, new RC   ECO, new RC
==========================================  ===============  ===============  ===============
Setup, func, SS                             +22.5            +16.8            +16.8
Hold, func, SS                              +26.1            +26.6            +26.6
Setup, func, FF                             not read         +227.5           +227.5
Hold, func, FF                              +9.4             +9.5             +9.5
Hold, shift, SS                             +26.1            +26.6            +26.6
Hold, shift, FF                             +7.9             +9.1             +9.1
North band to the bank columns, SS          not read         +130.7           +130.7
Bank columns to the crossbar, SS            not read         +162.4           +162.4
Slew and capacitance violations             0                0                0
==========================================  ===============  ===============  ===============

The first column is sign-off's figure of s3, the others are the ECO stage's own timing, which reads sign-off's
parasitics exactly and matched its slacks within 0.2 ps on the frozen layout. The worst path is still the
offset adder, ``u_req_in.index_select[0]`` to ``u_addr_gen.stage1_offset[113]``. The worst north-band route
runs from ``u_lookup_xbar.g_request[2].request[2]`` into ``u_bank_2.valid_q[0]``, and the worst return into
``u_lookup_xbar.result_lane[206]``.

Changes
-------

Each ``AOI221x1`` became an ``AOI21x1`` of the same name and threshold in its own sites, fed by a new
``AO21x1`` that takes the pair of inputs with the most setup slack. The two cells are exactly as wide as the
old one, so no cell moved, and 102 nets were routed again. Repair on freshly extracted wires found no end
under the flow's margins (0 ps setup, 5 ps hold) in either mode and changed nothing.

==========================================  ===============
Figure                                      e1
==========================================  ===============
Frozen cells                                66,504
Cells added                                 16
Cells resized                               16
Cells removed or moved                      0
Share of instances added or changed         0.05% (limit under 15%)
Banned instances left                       0
SLVT share of cells                         3.1% (limit 25%)
Routing markers, antenna violations         0, 0
==========================================  ===============

The own checks passed on the ECO: no banned instance, 0.05% changed, 3.1% SLVT, and a pattern shifted
through all 16 chains. The hand-off views were built from it, and their readback agreed with flat timing
within 3.97 ps at SS and FF. The stage took 5 minutes on eight threads.

Whole sign-off of the ECO (s4)
------------------------------

s4 ran ``signoff run signoff/vtu_eco.toml -j 10 --record`` in the working tree at commit eadb64f, on the
ECO's database of e1, with the derived extraction rules at every corner. It printed SIGNOFF PASS with 29 checks
passed and the rest not applicable (no antenna rules in the kit, no committed views, no hardened blocks, no
planted faults, and no record to compare while recording)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 334 s
    PASS  slack        36 of 36 items passed, 354 s
    PASS  drc          3 of 3 items passed, 1562 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS vtu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off read +16.9 ps of setup at SS and +8.9 ps of hold at FF (shift mode), 110.2 mW at TT and 2.63% of
drop. Its ``frozen`` check found the ports, pins, pin order, outline and the place of every frozen cell
unchanged, with 16 cells added, 16 resized, none removed or moved and 108 nets routed again; the goal on the
changed share read 0.048%. 29 of 30 mutants and 20 of 20 in control were caught, since the bench of this
commit kills mutant 14.
