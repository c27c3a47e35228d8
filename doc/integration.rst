Integration notes
=================

These notes are for the chip team that places ``tsn_switch`` beside the SerDes, the PCS and the CPU subsystem. The block's behaviour at its pins is in ``interface.rst``.

Pins
----

The PCS ports of port *N* are on the south edge under partition *N*, ports 0 to 3 from west to east, with each port's receive pins under the west half of its column and its transmit pins under the east half. The APB port, ``apb_clk``, ``apb_rst_n``, ``irq`` and the test pins are on the north edge, with ``clk`` and ``rst_n`` in the gap at the north centre. The pin coordinates are those of the top's LEF view, which the Makefile writes with the other hand-off views.

The PCS budget is 65% of the period outside the block in each direction (4.16 ns), counted from the mean clock arrival at the block's port registers. The PCS gearbox launches late and captures beside the SerDes, so the block leaves about 2 ns from its south edge to its port registers.

Clock and reset
---------------

``clk`` enters at the north centre and is distributed inside the block. The chip's clock tree must deliver it to that pin with the latency that the block's timing view assumes. ``apb_clk`` is asynchronous to ``clk`` and has its own pin. Both resets are asserted asynchronously and released inside the block through synchronizers, and each must be held low for at least 200 ns. They may be asserted in any order, alone or together.

Power
-----

The top runs TopMetal2 straps across the die. The chip grid feeds them at the points given to sign-off as the grid's sources, and the block's share of the static drop is 3% per rail in all, 1.5% in the top and 1.5% in a partition. The feed points are listed with the power-grid run record once the grid is built.
