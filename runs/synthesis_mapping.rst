Synthesis mapping
=================

Cell names must show their module. The first script kept the hierarchy through
ABC, mapping each module on its own and flattening afterwards, and renamed each
mapped cell to its instance path and a number.

Mapping module by module stops ABC at every module boundary. The hole update
path of the partition runs through ``u_holes``, ``u_context`` and ``u_match``
and back into ``u_holes``, and with the boundaries kept its deepest cone had 56
levels. Flattened before ABC, the same RTL mapped to 41 levels and 3% fewer
cells (``report_logic_depth_histogram`` on the synthesized netlists):

=====================  ===========  =============
mapping                logic cells  deepest cone
=====================  ===========  =============
per module             16,331       56 levels
flat                   15,866       41 levels
=====================  ===========  =============

The script now flattens before mapping. To keep the module in the names, Yosys'
``autoname`` first names every mapped cell after a net it connects, which
carries the instance path, and the script then cuts that long name back to the
path and a number (``u_holes._7847_``). Cells of the partition's own module
have no path. Registers keep the names that ``rename -wire`` gives them before
flop mapping.

ABC runs the area script of the kit's flow (``strash; dch; map -B 0.9``, then
buffering and sizing), which maps for delay. A delay target (``-D``) of 4.0,
6.0, 8.533 and 20 ns gave the same netlist with it, so the script passes none.

The placed slack did not differ much at that time (``part_place_2`` with
per-module mapping, ``part_place_3`` flat: -0.908 and -0.901 ns), because a
chain of repair buffers set both figures. The RTL of the hole loop changed
after these runs.
