Static IR drop of the top
=========================

The top's whole sign-off run on the layouts of d129a0f (recorded at 6ed76f2)
failed ``ir`` alone: 10.9% on VDD at ``u_module0`` and 8.6% on VSS at
``u_module3``, against the top's 2.0% share, with 302 mW of which 211 mW is
the four partitions' own power (52.68 mW each, from the partition's run).

Report
------

From that run's ``ir/VDD.log`` and ``ir/VDD.voltage.csv``::

    Worstcase IR drop: 7.63e-02 V
    Percentage drop  : 10.90 %
    u_module0,VDD,M1,115.5870,132.1440,0.623664
    u_module2,VDD,M1,564.8670,132.1440,0.627259
    u_module3,VDD,M1,789.5070,132.1440,0.634443
    u_module1,VDD,M1,340.2270,132.1440,0.642391

Cause
-----

The current file (``ir/VDD.current.csv``) shows where the current of a
partition goes in. The grid analysis attaches a hardened partition to its M6
pins on the partition's vertical centre line (x = 115.587 um for
``u_module0``): the 17 VDD pins each take 2.5 to 8 mA at that line, and
nothing elsewhere. The old grid had no strap there:

* The nearest VDD M7 strap stood 3.3 um from the line, so each pin carried
  its current 3.3 um along 0.288 um of M6 (4.3 ohm): about 20 mV on the pins
  nearest a bump row.
* Each V6 array had 6 cuts (pitch 0.34 by 0.08 um): 1.4 ohm and up to 4 mV.
* M8 and M9 straps stood 50 um apart, so the current ran up to 25 um along
  a 1.6 um M8 strap and then along a 1.6 um M9 strap to the bump: the M8
  segments next to ``u_module0`` carry up to 21 mA.

The issue's first guess, the 0.544 um M7 straps carrying the current 25 um
to the next M8 strap, holds in part: M8 and M9 at a 50 um pitch are the
largest part once the centre line is fed, and the centre line itself was the
largest part before.

Fix
---

``flow/d2d_adapter/pdn.tcl`` builds the top's grid outward from the centre
lines, with every figure derived in the specification (Power and IR drop, Top
grid derivation):

* M7: a VDD and a VSS strap of 0.544 um (the widest legal M7 strap) stand
  0.308 um either side of each partition's centre line. Their pitch, 11.232 um,
  is a twentieth of the partition pitch, so one set serves all four copies;
  the script checks that every centre lies on the pitch.
* V6: 0.08 um cut pitch both ways, 21 cuts a crossing (the deck's V6
  spacing is 45 nm).
* M8: 2.0 um straps (the layer's widest) every 6.0 um per rail, 1.0 um apart
  (the wide-metal spacing).
* M9: 1.6 um straps every 5.556 um per rail, a ninth of the 50 um bump pitch,
  so that a strap of each rail lies under the centre of every bump of that
  rail and three under each 16 um pad, with the other rail's straps between.
* ``[power.sources]`` is written by ``scripts/bump_sources.py``: each bump
  feeds the three straps of its rail under its pad at five points each.
  ``make targets`` checks that the table is the script's and that every point
  lies on an M9 strap of its own rail in the routed DEF; the bad case in
  ``tests/cases/bump_sources_bad`` (a VDD point moved onto a VSS strap) fails
  both.

Attempts
--------

Each grid was judged on the placed top, before routing, with OpenROAD's grid
analysis, the kit resistances that the sign-off reads, and each instance's
power from the whole run above. The script was a scratch one, kept out of the
repository, so these figures are estimates that can't be rebuilt; the
sign-off runs below decide. The same analysis of the old placed grid gave
10.83% on VDD against the sign-off's 10.90%.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Reading
   * - old (d129a0f)
     - 10.83%
     -
     - calibration against the sign-off's 10.90%
   * - M7 pair 0.322 um off the centre line, M8 1.6 um on 5.4 um, M9 on
       5.556 um, three points a pad
     - 2.13%
     - 1.96%
     - the centre line and the bump columns remove four fifths of the drop
   * - M7 pair 0.308 um off, five points on three straps a pad
     - 1.89%
     - 1.73%
     - the feed model follows the pad
   * - M8 on 5.2 um
     - 1.88%
     -
     - no gain from 4% more M8
   * - M7 straps 0.8 and 1.2 um wide
     - 2.23%, 2.09%
     -
     - worse: the strap centres move off the centre line (and the widths are
       not legal M7 widths)
   * - an extra M7 pair per partition from a macro grid
     -
     -
     - pdngen rebuilt the grid without the partitions' connections
   * - M8 1.16 um on 4.32 um, lined up with the partition's pin pairs
     - 2.00%
     - 1.87%
     - worse: less M8 outweighs the shorter M7 runs
   * - M8 2.0 um on 6.0 um (built)
     - 1.82%
     - 1.71%
     - M8 is the largest term, so its width pays most

Sign-off
--------

* The first ``--only power,ir`` run of the new grid read the partitions'
  power from their Liberty only, because the partition's run no longer
  matched its rebuilt GDS, and gave 0.66%; it decides nothing. Its ``drc``
  and ``routing`` checks passed on the new grid (V6 at 0.08 um, M8 at 2 um).
* ``--only power,ir`` on the layouts of commit 388191d, after the partition's
  own run on the same build (52.88 mW a copy): 1.84% on VDD, 1.73% on VSS.
* The closure run, ``make signoff SIGNOFF_FLAGS=--record`` at commit a6c28e3
  from an empty build, with the soft-reset fix in the top's RTL::

      PASS  ir           2 of 2 items passed, 3423 s
      Worstcase IR drop: 1.29e-02 V    Percentage drop  : 1.84 %   (VDD)
      Worstcase IR drop: 1.21e-02 V    Percentage drop  : 1.73 %   (VSS)
      u_module2,VDD,M1,564.7590,132.1440,0.687144

.. list-table::
   :header-rows: 1

   * - Run
     - VDD
     - VSS
   * - first whole run (d129a0f)
     - 10.905% at ``u_module0``
     - 8.595% at ``u_module3``
   * - closure run (a6c28e3)
     - 1.84% at ``u_module2``
     - 1.73% at ``u_module3``

``scripts/ir_path.py`` on the closure run's current files splits the worst
grid paths (the part from the feed points to the worst M6 node, 10.8 mV of the
12.9 mV on VDD; the rest lies between that node and the node where the
analysis attaches the partition)::

    IRPATH VDD M8       7.91 mV
    IRPATH VDD M7       1.46 mV
    IRPATH VDD M6-M7    0.96 mV
    IRPATH VDD M9       0.46 mV
    IRPATH VSS M7       3.42 mV
    IRPATH VSS M8       2.90 mV
    IRPATH VSS M9       2.73 mV
    IRPATH VSS M6-M7    1.09 mV

The margin is 0.16% on VDD. M8 holds the largest part and is at its widest
strap and closest spacing, so a further step would have to come from more
bumps or from the partition's own M6 pins, both outside this closure.

Not checked
-----------

* Current density: the kit's technology LEF gives no limits, and the sign-off
  does not judge it.
* The partition's grid and pins are unchanged; its own ``ir`` in the closure
  run gives 0.28% on VDD and 0.37% on VSS against its 1.0% share.
