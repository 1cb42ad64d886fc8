r25: metal-only ECO for the revision code
=========================================

Release 1.2 reads ``REVISION`` (0x05) through spare cells of release 1.1,
changed in metal and via layers alone (``make eco2``: ``flow/eco_metal.tcl``
with the map ``eco/1.2/revision.map``, on ``build/madang_dfe_eco1``'s
``6_final.odb``). Each trial below took the router about 6 s and the final
report another 7 s, so every change of map was judged on the extracted layout
and, from the fourth trial on, by sign-off's timing checks. The trials ran in
the working tree between ``72d7f12`` and ``83bea09``. Slacks are at
ss_100C_1v60; release 1.1's worst was +0.52 ns in the same report and +0.616 ns
in sign-off (r21).

What went wrong
---------------

The register read path into ``core_rdata[7:0]`` is 1.1's second tightest path
set (1.52 to 2.80 ns of setup slack on the sign-off extraction), and the old
data pins are driven by small gates placed beside the registers: three
``o21ai_0``, three ``nand2_1``, an ``a221o_1`` and a ``nand3_1``. The nearest
spare groups lie 45 to 150 um away (``spare_2`` and ``spare_0``). The decode
taps registers 250 to 500 um from any group.

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - trial
     - map
     - result (final report, ss)
   * - 1
     - one multiplexer a bit, nearest the mean of its pins; the match in
       whatever groups were left
     - -2.27 ns: ``_35218_`` (``o21ai_0``, bit 4) drove 230 um to
       ``spare_5``, 3.45 ns of slew
   * - 2
     - forms mixed to fit the two near groups: multiplexer, NOR pair, NAND
       pair, buffer to a far multiplexer
     - -1.41 ns: the least critical bits were chosen first and took the near
       multiplexers
   * - 3
     - clusters of one bit in one group, the bits with least slack chosen
       first, each beside its data's driver
     - -0.71 ns: the match tapped ``access_addr[5]`` at the register, whose
       ``sdfxtp_1`` then drove 500 um (Q slew 1.36 ns), slowing the existing
       read path
   * - 4
     - taps behind the buffer that a register drives; gates on existing nets
       chosen first, nearest their taps
     - +0.50 ns; sign-off electrical fails: ``spare_8_nor2_3/Y`` 1.64 ns and
       95.5 fF (limit 0.75 ns, 86.1 fF), 12 pins over, the match spread over
       three groups
   * - 5
     - the match in two groups (a multiplexer with a tie as an AND gate), a
       ``buf_4`` on each long select
     - +0.15 ns; slew 1.22 to 1.34 ns at the three ``o21ai_0`` outputs
       45 to 74 um from their spares
   * - 6
     - bits 2 to 4 through their registers' scan multiplexers, the data path
       untouched
     - +0.52 ns, no slew, capacitance or fanout violator

The ``o21ai_0`` cells cannot drive the distance to any spare within the slew
limit, and resizing them is not a metal change. Their registers' scan data
pins hang on ``inv_4`` buffers, which drive a far multiplexer easily, so those
bits take the code through the scan multiplexer: enable ``scan_en`` or the
read, scan data the chain while ``scan_en`` is high and the code otherwise.

Sign-off on trial 6
-------------------

``signoff run signoff/madang_dfe_eco2.toml --only
timing,frozen,goals,equiv,routing,antenna,structure,crossings --out
build/signoff/eco2-timing``::

    PASS  structure    6 of 6 items passed
    PASS  crossings    12 of 12 items passed
    PASS  antenna      1 of 1 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        48 of 48 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       9 of 9 items passed
    PASS  routing      6 of 6 items passed
            note: nets_rerouted = 76, with no bound
    figures: setup_slack_ns=0.49263 hold_slack_ns=0.14298

The goals check reported the four cell figures at 0 and erred only on the bench
figures, which ``--only`` left out. The stage lists 63 nets whose pins changed
(``reports/eco2_nets.txt``); sign-off counts 76, with the neighbours that the
router moved. The global route put four metal jumpers on three nets for
antennas, and no diode was added.

Frozen layers
-------------

The frozen check holds the layers that ``layers`` names unchanged. Named as
the layers that the change may touch, it failed on all eight (mcon to met4).
Named as li1, via4 and met5, it failed on li1 alone: the vias onto the cells'
pins carry li1 enclosures (``L1M1_PR new at 1434.97 902.53``, 57 changes). The
configuration names via4 and met5.

Fill
----

The 514,896 fill shapes of 1.1 are unchanged in count and place. A one-off
script in the work folder (not committed) found no rerouted wire within a
layer's spacing of a fill shape; the nearest lies 74 um off, since the fill
sits in the channels and the logic area has none. Sign-off's DRC on the whole
GDS is the check that counts (r27).

Not run here: the bench on the netlist, DRC, LVS, power and IR, which the
release run covers.

The final stage now reads the final report's slew, capacitance and fanout
slacks on the extracted wires and fails on a negative one or a missing one. On
trial 6 it printed 0.046 ns, 2.0 and 0.009 pF and passed; on a report with a
slew slack of -0.5 it exited 1.
