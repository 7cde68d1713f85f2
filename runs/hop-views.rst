Hop views
=========

The chip places 64 nodes from the node's timing views, so a view that is
kinder than the block lets the chip accept a hop between adjacent nodes, or a
clock skew between them, that the block itself fails. This record compares
the views of release 1.0 with two copies of the final netlist joined flat, and
records the views of release 1.0.1 that replace them. The layout is the
released one throughout.

Cause
-----

On the views of release 1.0, ``make check-hop`` read hold at FF on the chain
hop as +27.4 ps (10 fF of wire beside the next node's pin, 25 ps of skew) and
+16.6 ps with the pin alone. The block's own ``chain_in`` window reads +3.2 ps
at FF. Three things lie between these figures.

- ``write_timing_model`` writes nominal delays. At FF the hold arc of
  ``chain_in_data[20]`` was 72.9 ps (fall), where the block's derated timing
  needs 85.5 ps from the ``clk`` pin: 5% on the capture clock path (175 ps from
  the pin) and on the hold buffers (93 ps) is 13.2 ps of it, and the edge at
  the pin the rest (-0.6 ps). The top cannot put this back, since a hold arc is
  a clock path less a data path. The 1.0 check derated the clock-to-output
  arcs at the top, but the model's one table for each output lies up to
  17 ps (FF) after the block's earliest derated change, which hold needs.
- The remaining 10 ps of the 23 ps gap quoted for this pin is not in the
  views. The block's 106.9 ps at the pin counts from the ideal edge ahead of
  the BUFx4 that its constraints put on ``clk``; the ``clk`` pin itself is
  reached 10.3 ps later, and counted from that pin the block needs 93.5 ps, or
  85.5 ps without the 8 ps of uncertainty that the top adds itself.
- The block's window is harsher than the hop itself. Its minimum input delay
  counts from the early, derated arrival of the reference register (183.4 ps
  at FF against the mean of 197.5 ps), 14.1 ps of pessimism that a BUFx4
  driving the input in the constraints (7.5 ps) partly takes back.

The reference is therefore the flat hop: two copies of the final netlist, each
with the views' SPEF, joined by ``chain``, ``bcast`` and ``ring``
(``checks/flat_hop.tcl``, ``make check-hop-flat``). It applies the block's
derates, 30 and 8 ps of uncertainty and the reconvergence credit, puts 25 ps
between the two ``clk`` pins either way, and sweeps the hop wire from no delay
to the 300 ps that the chain budgets leave. OpenSTA takes the wires of neither
SPEF on a net that joins the two copies: the first flat runs loaded
``chain_out`` with the pin's cells alone (0.50 fF at FF for bit 20, against
0.99 fF in the view with its port wire), so the check now adds each port's
extracted net capacitance to the hop.

Fix
---

- Each corner's views session writes the nominal model, and a session of its
  own (``flow/view_arcs.tcl``) times every port arc of the block again with
  its derates and no uncertainty: hold arcs at a step input, setup arcs at the
  slowest edge of the node's own ``chain_out`` into 10 fF (62.0, 40.3 and
  28.9 ps at SS, TT and FF), clock-to-output arcs early and late at each load
  of the model's index. ``flow/view_liberty.py`` writes them into an early and
  a late Liberty a corner. The setup edge is each data input's
  ``max_transition``.
- ``make check-views`` times the arcs again on the routed database with the
  views' SPEF and fails where a view is kinder by more than 0.01 ps.
  ``make check-hop`` reads the early library for hold and the late one for
  setup, and no longer derates the models at the top.
- ``checks/hop_agreement.py`` (``make check-hop-agreement``) fails where the
  views read a hop kinder than the flat netlists, or more than 20 ps harsher.

Two faults were found on the way and fixed before the release run. Timed in
the session that had written the model, outputs into 1.44 fF read up to
0.9 ps away from a fresh session, so the arcs now have a session of their own,
and the outputs are timed first: after the input edges were changed,
``set_load`` on the outputs no longer took effect below the constraints'
10 fF. ``make check-views`` ran with the flow's ``FLOW_SCAN_FREE`` set and
timed ``scan_en``, which the views do not model.

Figures
-------

Worst slack of the chain hop, 25 ps of skew, from the runs on the final
database of release 1.0 (views of release 1.0 kept from its sign-off run;
flat and 1.0.1 views from the commits of this record):

.. list-table::
   :header-rows: 1

   * - Check
     - Views 1.0, 10 fF of wire and pin
     - Views 1.0, pin alone
     - Flat, 10 fF
     - Flat, pin alone
     - Views 1.0.1, 10 fF
     - Views 1.0.1, pin alone
   * - setup at SS
     - +384.3 ps
     - +407.2 ps
     - +354.8 ps
     - +384.9 ps
     - +351.8 ps
     - +372.5 ps
   * - hold at SS
     - +137.6 ps
     - +112.4 ps
     - +115.8 ps
     - +85.5 ps
     - +105.7 ps
     - +84.0 ps
   * - hold at TT
     - +66.9 ps
     - +52.4 ps
     - +50.0 ps
     - +31.1 ps
     - +43.1 ps
     - +30.0 ps
   * - hold at FF
     - +27.4 ps
     - +16.6 ps
     - +13.3 ps
     - -0.3 ps
     - +8.4 ps
     - -1.1 ps

The 1.0 views read every chain hop 14 to 30 ps kinder than the flat netlists
(their "10 fF" was 10 fF of wire beside the pin, about 1 fF more than the
1.0.1 checks take).
The 1.0.1 views read every hop harsher, by 0.8 to 15.3 ps: the 16 hops of
``make check-hop-agreement`` all pass. The broadcast and ring hops hold at
least +21.6 ps (ring at FF, flat).

The flat hop passes at 10 fF at every corner, so nothing is listed as
pending. With the next node's pin alone it misses hold at FF by 0.3 ps; that
case is only reported, and the integration notes require 10 fF, which carries
13.6 ps of hold at FF.

Each new check was seen to fail on a bad input, on the same database:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make check-hop-flat-bad`` (150 ps of skew)
     - FLAT_HOP FAIL at SS, TT and FF; hold at FF -111.7 ps at 10 fF
   * - ``make check-views-bad`` (nominal models in place of the views)
     - VIEWS_CHECK FAIL, 75 of 88 items; ``chain_in`` hold 13.2 ps kinder at FF
       and 20.5 ps at SS, early ``chain_out`` 17.1 ps kinder at FF
   * - ``make check-hop-agreement-bad`` (nominal models on the hop)
     - HOP_AGREEMENT FAIL, 16 of 16 hops kinder than flat, hold at FF 20.1 ps
       kinder at 10 fF

Not done
--------

- The views hold single setup and hold figures, taken at the harshest input
  edge, so they read a hop up to 15.3 ps harsher than it is. Tables over the
  input edge would close most of that gap; they were not made.
- The reset inputs keep the model's arcs, which stand for the one-cycle bounds
  of their synchronizers; ``make check-views`` lists them as not compared.
- ``make check-views`` uses the same procedure (``flow/port_arcs.tcl``) as the
  views session. What it checks on its own is the written SPEF, the Liberty
  text and the arcs' coverage; the flat hop is the independent reference.
