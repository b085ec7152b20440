s7: release 1.2 from a clean checkout
=====================================

s7 cloned commit d333511 into an empty folder, linked ``build/`` to an empty folder, and ran
``make signoff SIGNOFF_ARGS=--release`` with the default eight threads. It ended with status 0 after
278 minutes, and the working tree stayed clean. An earlier attempt of the same run on another machine had
passed the first three levels when that machine stopped during the grade's sign-off; its results are not used
here.

=============  ============================================================  =====================
Level          Verdict                                                       Checks
=============  ============================================================  =====================
vtu            SIGNOFF PASS vtu, release bars                                29
vtu_eco        SIGNOFF PASS vtu_eco, release bars                            30
vtu_miss16     SIGNOFF PASS vtu_miss16, release bars                         30
vtu_1125       SIGNOFF PASS vtu_1125, release bars                           30
=============  ============================================================  =====================

Not applicable, as the sign-off reported: ``frozen``, ``antenna``, ``rebuilt``, ``levels`` and ``faults`` at
``vtu``; ``antenna``, ``rebuilt``, ``levels`` and ``faults`` at ``vtu_eco``; ``frozen``, ``antenna``,
``rebuilt`` and ``levels`` at ``vtu_miss16``; ``frozen``, ``antenna``, ``rebuilt`` and ``levels`` at ``vtu_1125``.

Byte identity
-------------

The released levels rebuilt byte for byte. The reference is run s7r, which cloned release 1.1 (commit 18fbc72)
into an empty folder and built its flows only (``make final layout-picture NUM_CORES=8``, ``make eco-all
ECO_THREADS=8`` and ``make final layout-picture LEVEL=vtu_miss16 NUM_CORES=8``, 12 minutes, status 0). The
sums of release 1.1's own build lived outside the repository and were lost, so s7r made them again; its folder
was not kept. s7's synthesized netlist, placed DEF, and final DEF and netlist of ``vtu``, the ECO's final DEF
and netlist, and the same four files of ``vtu_miss16`` had s7r's SHA-256 sums. The grade's four files had the
sums of the earlier attempt at the same commit. Against its sign-off g2 (commit dbd7278), which kept no sums,
the ``record`` check passed and the figures below equal g2's. ``runs/s7.sha256`` is generated: ``sha256sum``
wrote it in s7's ``build/`` over those fourteen files, and ``cd build && sha256sum -c ../runs/s7.sha256``
checks a later build against it. s7 wrote the three committed layout pictures (``vtu``, ``vtu_miss16`` and
``vtu_1125``) again, and each was byte for byte the committed one.

Own checks and views
--------------------

Every own check passed. For ``vtu``: both modes' constraint checks, the place check, start utilization 51.9%,
SLVT 3.1% of 66,504 cells, 62,822 placed cells against the plan's 63,000, scan shift through 16 chains (14,987
flops), the four-state reset check, the page-size checker in all twelve bench runs, and 984 port flops within
24.6 ps of their mean arrival of 297.4 ps. For the ECO: 0 banned of 182,060 instances, (16 added + 16 changed)
of 66,516 frozen instances, 0.05%, SLVT 3.1% of 66,520 and the scan shift. For ``vtu_miss16``: 51.9%, SLVT
5.8% of 77,435, 73,362 placed cells against 72,000, 16,121 flops shifted through, the reset check, the
page-size checker, 993 port flops within 17.8 ps of 319.2 ps, and 0 banned of 204,727. For ``vtu_1125``: both modes' constraint checks, the place check, start utilization 52.0%, SLVT 5.7% of
77,849, 73,344 placed cells against the plan's 76,000, 16,121 flops shifted through, the reset check, the
page-size checker in all twelve bench runs at 888 ps, 993 port flops within 20.1 ps of 314.0 ps, and 0 banned
of 205,175.

The views read back: the models of ``vtu`` agreed with flat timing within 1.60 ps at SS and 1.28 ps at FF,
those of ``vtu_miss16`` within 1.55 and 0.77 ps, and those of ``vtu_1125`` within 1.75 and 0.68 ps, over 22,592 values a corner.

Figures
-------

SRAM paths, SRAM power and the static drop rest on typical-only SRAM views, so those figures are estimates.

============================  ===============  ===============  ===============  ===============
Figure                        vtu              vtu_eco          vtu_miss16       vtu_1125
============================  ===============  ===============  ===============  ===============
Period                        941 ps           941 ps           941 ps           888 ps
Setup slack, SS (estimate)    +22.5 ps         +16.9 ps         +30.4 ps         +31.1 ps
Hold slack, FF (estimate)     +7.9 ps          +8.9 ps          +10.3 ps         +9.2 ps
Power, TT (estimate)          110.1 mW         110.2 mW         111.4 mW         118.2 mW
Static IR drop (estimate)     2.63%            2.63%            1.45%            1.17%
Cells after routing           66,504           66,520           77,435           77,849
Die area                      47,470.2 um2     47,470.2 um2     50,007.3 um2     50,015.9 um2
New-page stream, a = 2        0.500            0.500            0.953            0.953
============================  ===============  ===============  ===============  ===============

Hold is the worst of the functional and shift modes at FF.
The grade's bench at 888 ps gave 4.000 hit elements a cycle (4.50 G/s), a largest hit latency of 8 cycles, the
new-page stream at 0.953 elements a cycle and 16 miss entries in use; lines 100% and branches 99.67% covered,
29 of 30 mutants and 20 of 20 control mutants caught. Die 316.116 x 158.220 um, 0 router and 0 DRC
violations. The grade's sign-off noted that the project is over 3 GB, so the copies of its planted-fault check
lack 276 built files of over 1 MB; that check passed.

The five worst setup paths of the grade at SS, from ``build/signoff/vtu_1125/timing/func/SS/setup.rpt``, are
those of g2 with the same slacks::

  0.0311  u_req_in.index_select[2]$_DFF_P_            -> u_addr_gen.stage1_offset[179]$_DFF_P_
  0.0380  u_req_in.stride[1]$_DFF_P_                  -> u_addr_gen.stage1_offset[79]$_DFF_P_
  0.0401  req_data[107] (input port clocked by clk)   -> u_req_in.active$_SDFFE_PP0P_
  0.0416  miss_ready (input port clocked by clk)      -> u_miss_table.send_pointer[1]$_SDFFE_PP0P_
  0.0417  req_data[154] (input port clocked by clk)   -> u_seg_table.u_high.u_macro

While s7 ran, ``.ci/run`` passed on commit d333511 in a fresh clone with an empty home folder, on seven cores
beside s7 (status 0, 31.8 minutes, slowed by sharing the machine with the sign-offs).
