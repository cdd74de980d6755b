Static drop of the top at the sensor's halo
===========================================

The top's grid feeds the rows through M1 and M2 rails, which a stack of
vias joins to the M5 straps every 5.4 um. The sensor's 6 um halo cuts the
rows west of the sensor at x = 464.40 um, the halo's edge on the site grid,
and the next M5 straps lie just past that point (VSS at 464.64 um, VDD at
464.83 um). The 66 VSS and 67 VDD rails that end there therefore run up to
5.10 and 4.91 um past their last via stack, with nothing at the far end. The
grid and the macros of the two builds compared here are the same shape for
shape, so this stub was already in the build of bf60006.

In that build the drop on VSS rose from 0.745% to 1.470% of 0.63 V, against
the top's share of 1.5% (9.45 mV), and its worst node moved from the pins of
``u_slice2`` to the stub. Sign-off's ir check reads, for bf60006 and then for
362d4a9::

    drop/VSS  0.74524 % (at most 1.5), 4.7 mV at u_slice2 (514.872, 106.574)
    drop/VSS  1.4697 % (at most 1.5), 9.26 mV at clkbuf_leaf_12_clk_core (463.428, 180.36)

``scripts/ir_hotspot.py`` reads the drop run's voltage files, its list of
instance powers and the routed DEF, and gives the rail, its via stacks, the
nearest straps of each layer and the cells at the worst node. On the
sign-off files of 362d4a9 it gives::

    ir hotspot VSS: rail M1 at y 180.360 from 384.804 to 464.400, tap west at 459.300 (4.13 um), no tap east
    ir hotspot VSS: strap M5 vertical: west 459.240-459.360 (4.07 um), east 464.640-464.760 (1.21 um, past the rail's end)
    ir hotspot VSS: window 5.4 x 0.54 um at the node: 40.3 uW, 13.82 W/mm2, 8.5 times the die's mean
    ir hotspot VSS: cell clkbuf_leaf_13_clk_core BUFx16f_ASAP7_75t_SL 20.17 uW in the window, 20.17 uW in all
    ir hotspot VSS: cell clkbuf_leaf_12_clk_core BUFx16f_ASAP7_75t_SL 19.68 uW in the window, 19.68 uW in all

Cause
-----

In 362d4a9 the clock tree put the leaf buffers of the east action pair
(``clkbuf_leaf_12_clk_core`` for ``u_action2`` and
``clkbuf_leaf_13_clk_core`` for ``u_action3``) side by side on the stub, at
x = 462.67 to 464.02 um in rows 667 and 668. Those two rows are flipped
about the VSS rail at y = 180.36 um, so both buffers return their current
through that one rail, 3.4 to 4.7 um east of its last via stack at
459.30 um. Their 40 uW are 64 uA at 0.63 V. The M1 and M2 rails in parallel
have about 28 ohm/um at the resistances that sign-off uses, so about 4 um of
rail adds some 7 mV to the 1.8 mV at the via stack, which is the 9.26 mV
measured. On VDD the two buffers sit on different rails (y = 180.09 and
180.63 um), each carries half the current, and the stub's worst VDD node is
3.45 mV, below the 4.31 mV at the slice pins. Their common parent
``clkbuf_14_1__f_clk_core`` (5 uW) stands on the same stub in row 665.

In bf60006 the two leaves hung on different branches of the tree and stood
at x = 458.46 and 458.68 um, over the last via stack of their rails. The
stub then held only repair buffers of a few microwatts, and its worst node
was 3.22 mV (0.51%) at ``load_slew4124`` (464.103, 179.820), below the
4.70 mV at the slice pins.

Trial runs of the drop solver on the database of 362d4a9 confirm this. Each
copied sign-off's VSS or VDD script into a working folder and changed one
thing before the analysis. With both leaf buffers moved 4.1 um west, over
the via stack, the worst VSS node is 4.87 mV (0.773%) at ``u_slice2`` again,
and the buffers' node 1.88 mV. With every rail that the halo cuts carried on
in M2 to the next M5 strap and joined to it by a via stack there, the worst
nodes are 4.87 mV (0.773%) on VSS and 4.31 mV (0.684%) on VDD, both at
``u_slice2``, and the stub's own worst nodes fall to 2.78 mV on VSS and
1.63 mV on VDD.

The tree builder and the legalizer do not see where a rail is tapped, so
every rebuild can put a strong driver at a rail's end. Between the two
builds the tree was rebuilt with the spare flops among its sinks, on the
slice's new views and under the flow's 200 ps slew limit. Which of these
moved the two leaves was not isolated, because that takes a rebuild of the
clock tree for each change.

Cure
----

The cure needs the base layers, so it is listed for the next release that
rebuilds them and is not made now. Its cause lies in the grid, where a rail
that a halo cuts short of a strap is left without a via stack at its end.
The grid script should end every such rail on a via stack to the next M5
strap, or the sensor's halo should end on the M5 strap pitch. The second
cause lies in the placement of the tree, so clock buffers should also be
kept off the last few microns of a rail past its last via stack. The same
kind of stub stands at x = 384.80 um (up to 4.49 um on VDD) and at
x = 446.36 um (316 rails per net, up to 3.26 um on VSS), where no strong
driver sits in this build.

Before and after
----------------

The window is one M5 strap pitch by the two rows that share a rail
(5.4 x 0.54 um), centred on the worst node. The die's mean is the run's
whole power over the die (303.6 mW, 1.56 W/mm\ :sup:`2` for bf60006 and
314.1 mW, 1.62 W/mm\ :sup:`2` for 362d4a9). A slice's power is spread evenly
over its area.

.. list-table::
   :header-rows: 1

   * - Build, rail
     - Worst node
     - Location (um)
     - Nearest straps (um)
     - Cells there
     - Power density (W/mm\ :sup:`2`)
   * - bf60006, VDD
     - 4.16 mV (0.660%)
     - ``u_slice2`` pins, (514.496, 106.847)
     - M7 at 515.59 (1.10 east), M8 at 103.6 to 105.2 (1.65 south), M9 at
       503.2 and 524.8 (9.7 and 10.3)
     - slice 2 (67.4 mW)
     - 1.87, 1.2 times the mean
   * - bf60006, VSS
     - 4.70 mV (0.745%)
     - ``u_slice2`` pins, (514.872, 106.574)
     - M7 at 509.33 and 520.13 (5.00 and 5.26), M8 at 100.4 to 102.0 (4.57
       south), M9 at 510.8 to 512.4 (2.47 west)
     - slice 2 (67.4 mW)
     - 1.87, 1.2 times the mean
   * - 362d4a9, VDD
     - 4.31 mV (0.684%)
     - ``u_slice2`` pins, (514.496, 106.847)
     - as in bf60006
     - slice 2 (69.9 mW)
     - 1.94, 1.2 times the mean
   * - 362d4a9, VSS
     - 9.26 mV (1.470%)
     - ``clkbuf_leaf_12_clk_core``, (463.428, 180.360), on a rail from
       384.80 to 464.40 whose last via stack is at 459.30
     - M5 at 459.24 (4.07 west) and 464.64 (1.21 east, past the rail's
       end), M6 at 178.57 (1.50 south), M7 at 460.73 (2.16 west), M8 at
       176.0 to 177.6 (2.76 south), M9 at 467.6 (4.17 east)
     - ``clkbuf_leaf_12_clk_core`` and ``clkbuf_leaf_13_clk_core``
       (BUFx16f_ASAP7_75t_SL, 19.7 and 20.2 uW)
     - 13.8, 8.5 times the mean
   * - 362d4a9 with via stacks at the cut rails' ends, VDD and VSS
     - 4.31 mV (0.684%), 4.87 mV (0.773%)
     - ``u_slice2`` pins
     - as above
     - slice 2 (69.9 mW)
     - 1.94, 1.2 times the mean
   * - 362d4a9 with both leaves over the via stack, VSS
     - 4.87 mV (0.773%)
     - ``u_slice2`` pins
     - as above
     - slice 2 (69.9 mW)
     - 1.94, 1.2 times the mean

Not checked
-----------

* The two trial runs changed a copy of the database in a working folder.
  Neither was rebuilt, timed or checked for DRC, and the rails carried into
  the sensor's halo were not checked against its M1 to M5 obstruction.
* Which of the spare flops, the slice's new views and the slew limit moved
  the two leaf buffers was not isolated.
* The drop of 1.30% of release 1.0 (9f34bab) was not traced.
* The drop at the sensor's pins was not run again on these builds.
* The drop run counts each action memory at 5.82 mW, its Liberty figure of
  2.82 mW with the configuration's 3.0 mW added, where the specification
  asks for 3 mW (Usedom-ACL design specification, Power). This is the same
  in both builds and does not cause the hot spot, but it overstates the
  drop under the memories.
* Every drop and power figure rests on the typical-only memory views and
  is an estimate.
