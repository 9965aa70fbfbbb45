Channel blockages
=================

Each window macro faces a 41.6 um channel with its pins. The channels hold the
capture flops of the read data and the write registers, but the plan keeps them
from filling up, so that routing can leave them. The floorplan puts a partial
placement blockage of 50% over each channel.

Global placement honours the density, but the detailed placer takes the same
blockage as a hard one. On the development netlist it failed::

    [INFO DPL-0034] Detailed placement failed on the following 983 instances:
    [INFO DPL-0035]  rd_en\[3\]$_DFF_PN0_
    [ERROR DPL-0036] Detailed placement failed.

and spent six minutes on it. The place stage now removes the channel blockages
after global placement and repair, before the first legalization. The channels
then hold about half the density of the west band, as the picture
``rau_part_place.png`` shows. The blockages are not in ``place.odb``, so later
stages that move cells see no limit there.
