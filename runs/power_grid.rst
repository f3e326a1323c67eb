Power grid
==========

Kimono-ACQ has one supply pair, ``VDD`` and ``VSS`` at 1.8 V. The static drop limit of 3% per rail is shared
out as 2% (36 mV) for the top level and 1% (18 mV) for the refine bank, because the drops of the two levels
add. Every SRAM is counted at 6 mW when it is active, and all 13 are taken as active at once.

Straps
------

The grid is built by ``flow/kimono_acq/pdn.tcl`` and ``flow/acq_refine/pdn.tcl``.

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Direction
     - Width
     - Pitch of one net
     - Role
   * - both
     - met1
     - east to west
     - 0.48 um
     - 5.44 um (every other row)
     - cell rails
   * - both
     - met4
     - north to south
     - 1.6 um
     - 27.14 um (59 sites)
     - collect the rails. In the partition they are also its supply pins.
   * - top
     - met5
     - east to west
     - 3.2 um
     - 54.4 um (20 rows)
     - carry the current to the east and west edges of the die

The met5 straps are the top's supply pins. The chip's grid joins them at both ends, and nowhere else, so the
whole current of a strap flows along it to the die edges. The met5 straps also cross the SRAMs and the
partition and join their met4 supply pins through a macro grid.

Top level
---------

The met5 straps carry most of the drop. A strap is 3,610 um long and 3.2 um wide, so at 0.0285 ohm per square
it has 32.2 ohm from end to end. A strap that is fed at both ends and loaded evenly with a current ``I`` drops
``I * R / 8`` in its middle. ``VDD`` has 43 straps, the fewer of the two nets, so a logic power ``P`` gives

.. math::

   \Delta V = \frac{P}{1.8\,\mathrm{V} \cdot 43} \cdot \frac{32.2\,\Omega}{8} = 0.052\,\mathrm{V/W} \cdot P

Each SRAM is 416.54 um high, so it is crossed by 7.7 straps of each net and draws 0.44 mA from each of them.
The worst strap runs over a row of four SRAMs. A resistive model of that strap, fed at both ends with the four
SRAMs at their floorplan positions, gives these drops:

.. list-table::
   :header-rows: 1

   * - Load on the worst met5 strap
     - Drop in the middle
   * - four SRAMs at 6 mW, no logic
     - 7.6 mV
   * - four SRAMs and 100 mW of logic over the die
     - 12.8 mV (0.7%)
   * - four SRAMs and 200 mW of logic over the die
     - 18.0 mV (1.0%)

That leaves at least half of the 36 mV for the met4 straps, the via stacks and the met1 rails. A met4 strap
between two met5 straps of its net is 54.4 um long and has 1.6 ohm, and it carries the current of one strip of
cells 27.14 um wide, so it adds well under 1 mV. A strap carries a few milliamperes at most, far below the
current limit of met5 (10.2 mA per um of width). The straps of both nets cover 12% of met5, which carries no
signals, so they can be widened if the power grows. Straps of half the width would double the drop.

Refine bank
-----------

The partition has no met5. Its met4 straps are its supply pins, and the top's met5 straps cross them about
every 27 um of its height, so its grid is fed along the whole length of every met4 strap. The drop inside it
is then set by the met1 rails and the via stacks between neighbouring met4 straps. A rail segment is 27.14 um
long and has 7.1 ohm, and with 172 rows and about 110 segments a rail, it carries only microamperes. The
drop grows in proportion to the power, so the 0.13 mV that the sign-off finds at 9.2 mW would still be under
3 mV at 200 mW, far inside the 18 mV.

Checking the drop
-----------------

The sign-off computes the static drop of each level at the power of its workload. The top is fed at the
west and east ends of every met5 strap (``[power]`` in ``signoff/kimono_acq.toml``), and the partition over
its met4 supply pins. The model above leaves out the current that the partition draws through the met5
straps that cross it, which the top's sign-off includes. The first routed layouts gave:

.. list-table::
   :header-rows: 1

   * - Level
     - Workload power
     - Worst drop on ``VDD``
     - Worst rise on ``VSS``
     - Limit
   * - ``kimono_acq``
     - 243 mW
     - 14.9 mV (0.83%)
     - 12.1 mV (0.67%)
     - 36 mV (2%)
   * - ``acq_refine``
     - 9.2 mW
     - 0.13 mV (0.01%)
     - 0.12 mV (0.01%)
     - 18 mV (1%)
