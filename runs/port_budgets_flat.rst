Partition port budgets in flat timing
=====================================

Every copy of the partition must hold its port budgets when both levels are
timed flat. Flat timing now checks them in both modes, for setup at SS and for
hold at FF, on the layouts of commit ddb8140 as built in a clone of that
commit (neither level was laid out again).

Check
-----

The budgets are read from the partition's ``[[timing.port]]`` entries in
``signoff/d2d_module.toml``, which give the same figures as
``constraints/d2d_module_interfaces.sdc`` (480 ps for the lanes, 600 ps for
``flit_out_*``, 500 ps for the rest, minimum 0). They count from the copy's
mean clock arrival at its sinks, as the partition's SDC counts them. For each
copy and group, ``scripts/port_budget_procs.tcl`` checks:

* at SS, that the latest arrival at each input pin is within the input
  budget, and that the path from each output pin to its capture leaves the
  output budget (the required time at the pin against a period less the budget
  and the uncertainty);
* at FF, that the earliest arrival at each input pin is no earlier than the
  mean clock, and that the top's hold requirement behind each output pin is
  met by an output delay of 0.

A boundary pin has no timing node in the flat netlist, so each figure is read
at the end of the boundary net that errs to the safe side (for an input's late
arrival the partition's input cell, for its early arrival the top's driver).
Unread inputs are counted and left out. In ``func`` the scan group is printed
and not judged, because ``scan_en`` holds every scan flop on D and the top's
SDC takes the paths through ``scan_in`` out of that mode. In ``shift`` only the
scan group must be timed whole. A budget form the script doesn't read, a port
with no entry, a group with no pin, an output with no driver or no load, or a
missing arrival stops the run.

``make flat-timing-bad`` builds a two-copy case (``tests/cases/flat_timing_bad``)
in which copy 0 misses an input and an output budget at SS and both hold
budgets at FF, while its flat setup slack stays positive, and copy 1 holds
every budget. The target passes only if every expected line appears::

    FAIL port_budget func SS setup u_module0 flit_in_*: worst flit_in_data (input arrival) slack -79.2 ps, 579.2 against 500 ps (1 pins)
    FAIL port_budget func SS setup u_module0 flit_out_*: worst flit_out_data (output path) slack -213.0 ps, 813.0 against 600 ps (1 pins)
    FAIL port_budget func FF hold u_module0 rx_lane*: worst rx_lane (input arrival) slack -34.6 ps, -34.6 against 0 ps (1 pins)
    FAIL port_budget func FF hold u_module0 tx_lane*: worst tx_lane (output path) slack -79.3 ps, -79.3 against 0 ps (1 pins)

Result
------

``make flat-timing`` (excerpts ``runs/excerpts/flat_func_SS.txt`` and the
others of each mode and corner). Hold at FF holds every budget in every copy.
Setup at SS misses five groups (worst slack in ps, pin in brackets):

.. list-table::
   :header-rows: 1

   * - Group (budget)
     - ``u_module0``
     - ``u_module1``
     - ``u_module2``
     - ``u_module3``
   * - ``rx_lane`` in (480)
     - -145.2
     - -145.7
     - -149.2
     - -167.5
   * - ``tx_lane`` out (480)
     - -110.9
     - -105.8
     - -110.5
     - -106.8
   * - ``reg_*`` (500)
     - -47.9 (``reg_rdata[23]``)
     - +163.5
     - -2.4 (``reg_rdata[15]``)
     - -77.7 (``reg_rdata[18]``)
   * - ``flit_out_*`` (600)
     - +1.7
     - -5.8 (``flit_out_ready``)
     - +1.7
     - -12.0 (``flit_out_ready``)
   * - ``park`` out (500)
     - +14.0
     - -1.8
     - +24.9
     - +28.6
   * - ``flit_in_*`` (500)
     - +277.6
     - +268.1
     - +278.2
     - +244.9
   * - ``sb_*`` (500)
     - +286.1
     - +345.7
     - +366.4
     - +119.8
   * - ``pm_*``, ``link_*``, ``core_rst_n``
     - +254.3 or more
     - +343.1 or more
     - +331.9 or more
     - +297.9 or more

In ``shift`` the check stops at both corners, with no clock arrival at any
sink of ``u_module0``: the root gates' test enable is held at 1 there, and the
timer passes no rising edge through such a gate, so no sink of any copy is
clocked in a flat ``shift`` session. ``flat-timing`` therefore fails in
``shift``, and the shift figures of flat timing cover the top's own paths
alone (this held before the change too, unseen). The ``func`` results:

Worst hold slack at FF (``func``), any group: 25.5, 16.2, 18.4 and 17.0 ps in
copies 0 to 3. The flat setup slack is still +18.0 ps at SS and hold +9.2 ps at
FF, so no path fails: these are budgets that the top spends beyond its share,
which the partition's own timing does not cover.

Cause
-----

The worst lane path (``u_module0/rx_lane[164]``, in the log of the run) enters
at ``phy0_rx_lane[164]`` at the PHY's 400 ps after the top's mean clock
(532.9 ps), then passes six repair buffers of the top's spine (``rebuffer``,
``load_slew`` and ``max_length`` cells), which take about 205 ps to the
partition's input cell where the plan gave the spine 80 ps. The spine is
95 um tall, and the lanes that enter under a queue SRAM run round it. The
register bus crosses up to 700 um between the AHB registers on the west edge
and ``u_module3``, and the fabric ready fans out to the four slices. The plan's
shares for these segments were set before the floorplan, and the top's own
constraints hold only the whole path, so neither level's run saw them.

In ``shift`` a second cause was found: the root gates' test enable is held at
1, and the timer then passes no edge through the gates (see above).

Fix
---

* The partition's budgets were set from the spine as built
  (``constraints/d2d_module_interfaces.sdc``, ``signoff/d2d_module.toml``,
  the specification's Boundary budgets): lanes 680 ps each way, the
  register bus 650 ps each way, the fabric ready and the RX flit stream
  650 ps, and ``park`` 600 ps. The partition loses the same time inside,
  which it can afford, because each of these signals meets a register at its
  own edge. A first step (lanes 700, ready and read data 650, park 550,
  commit 06a5440) left the register bus's address inputs at ``u_module3``
  57 ps over their 500 ps and the RX flit stream at 1 ps, so the second step
  widened those and gave the lanes 20 ps back to the partition.
* In ``shift``, flat timing frees ``scan_en`` and ``test_mode`` and holds
  every scan flop's SE at 1 in their place (``hold_scan_enables`` in
  ``scripts/timing_load.tcl``), so the clock gates pass the clock and every
  partition sink has an arrival. The partition's scan inputs then showed
  arrivals of 5.1 to 6.2 ns against the 500 ps budget: the top's lock-up
  latch ahead of each passes its bit on the falling edge, half way through
  the 10 ns period. The scan inputs' budget in ``shift`` is 7 ns
  (``modes`` in the TOML entry, read by the check; the partition's shift SDC
  states the same).

After the second step, on a clone of commit 388191d with both levels laid out
again (``make pnr-module pnr-adapter flat-timing``), the worst slack of each
group in ``func`` at SS:

.. list-table::
   :header-rows: 1

   * - Group (budget, ps)
     - Worst copy
     - Slack (ps)
   * - ``flit_out_*`` (650)
     - ``u_module3``, ``flit_out_ready``
     - +42.3
   * - ``tx_lane`` (680)
     - ``u_module1``, ``tx_lane[163]``
     - +49.6
   * - ``reg_*`` (650)
     - ``u_module3``, ``reg_rdata[30]``
     - +57.8
   * - ``rx_lane`` (680)
     - ``u_module3``, ``rx_lane[140]``
     - +60.0
   * - every other group
     - 
     - more

The partition's own run on that layout passed ``slack`` with the new budgets
(setup +35.7 ps, hold +12.2 ps). The closure run's figures are in
``runs/signoff_closure.rst``.

Not checked
-----------

* TT, and the scan group in ``func``, where ``scan_en`` is 0 (printed, not judged).
* The budgets' driving cell and load (``BUFx2``, 5 fF): the check compares
  times at the pin, not the edge that the top's driver gives.
* Common clock pessimism: the timer's pin slacks carry none of its credit, so
  the output figures err to the safe side by the common part of the clock.

Closure run
-----------

A clean build of commit a6c28e3, with both levels laid out again, ran ``make
flat-timing`` within ``make signoff`` (``runs/excerpts/flat_*.txt``). Every
judged budget passes in every copy, in both modes and at both corners. The
worst slack of each group over the four copies (ps, copy and pin in brackets):

.. list-table::
   :header-rows: 1

   * - Group (setup budget, ps)
     - Setup SS, ``func``
     - Setup SS, ``shift``
     - Hold FF, ``func``
     - Hold FF, ``shift``
   * - ``rx_lane`` (680)
     - \+48.2 (``u_module2``, ``rx_lane[165]``)
     - \+80.9 (``u_module2``, ``rx_lane[165]``)
     - \+24.4 (``u_module0``, ``rx_lane[25]``)
     - \+21.3 (``u_module0``, ``rx_lane[25]``)
   * - ``tx_lane`` (680)
     - \+65.1 (``u_module2``, ``tx_lane[170]``)
     - \+32.4 (``u_module2``, ``tx_lane[170]``)
     - \+79.9 (``u_module3``, ``tx_lane[246]``)
     - \+83.0 (``u_module3``, ``tx_lane[246]``)
   * - ``flit_in_*`` (500)
     - \+289.2 (``u_module1``, ``flit_in_data[251]``)
     - \+289.2 (``u_module1``, ``flit_in_data[251]``)
     - \+26.5 (``u_module0``, ``flit_in_data[193]``)
     - \+26.5 (``u_module0``, ``flit_in_data[193]``)
   * - ``flit_out_*`` (650)
     - \+12.0 (``u_module3``, ``flit_out_ready``)
     - \+44.7 (``u_module3``, ``flit_out_ready``)
     - \+36.2 (``u_module0``, ``flit_out_ready``)
     - \+33.0 (``u_module0``, ``flit_out_ready``)
   * - ``sb_*`` (500)
     - \+126.7 (``u_module3``, ``sb_rx_data[60]``)
     - \+126.7 (``u_module3``, ``sb_rx_data[60]``)
     - \+23.4 (``u_module1``, ``sb_tx_data[38]``)
     - \+23.4 (``u_module1``, ``sb_tx_data[38]``)
   * - ``reg_*`` (650)
     - \+47.5 (``u_module3``, ``reg_write``)
     - \+47.5 (``u_module3``, ``reg_write``)
     - \+22.3 (``u_module1``, ``reg_rdata[4]``)
     - \+22.3 (``u_module1``, ``reg_rdata[4]``)
   * - ``pm_*`` (500)
     - \+342.1 (``u_module3``, ``pm_sleep``)
     - \+342.1 (``u_module3``, ``pm_sleep``)
     - \+36.8 (``u_module2``, ``pm_wake``)
     - \+36.8 (``u_module2``, ``pm_wake``)
   * - ``link_*`` (500)
     - \+414.5 (``u_module0``, ``link_idle``)
     - \+414.5 (``u_module0``, ``link_idle``)
     - \+31.3 (``u_module3``, ``link_up``)
     - \+31.3 (``u_module3``, ``link_up``)
   * - ``park`` (600)
     - \+56.3 (``u_module0``)
     - \+23.5 (``u_module0``)
     - \+105.6 (``u_module3``)
     - \+108.7 (``u_module3``)
   * - ``core_rst_n`` (500)
     - \+249.6 (``u_module0``)
     - \+249.6 (``u_module0``)
     - \+61.0 (``u_module2``)
     - \+61.0 (``u_module2``)
   * - ``scan_*`` (shift: 7,000 in, 6,000 out)
     - printed, not judged
     - \+919.1 (``u_module0``, ``scan_out[4]``)
     - printed, not judged
     - \+42.7 (``u_module2``, ``scan_out[2]``)

The tightest budget is the fabric ready into ``u_module3`` at SS in ``func``
(+12.0 ps, +42.3 ps on the layouts of 388191d). It starts at the same
``fab3_rx_ready`` port as the worst flat setup path of the design (+4.8 ps).
The scan outputs now pass in ``shift`` against their budget to the lock-up
latch, by 919.1 ps or more at SS. In ``func`` the scan group prints slacks of
-908.9 to -485.4 ps at SS, which are not judged there (see Check).
