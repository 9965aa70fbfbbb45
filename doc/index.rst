==================
Portrush-RAU block
==================

Portrush-RAU is the IP fragment reassembly unit of the four-port offload controller, built in
IHP SG13G2 at 117.1875 MHz. These documents describe it:

* `Plan <plan.rst>`_ is the specification, with the floorplan, clocking, power, scan and BIST
  plans and the budgets.
* `Interface <interface.rst>`_ gives what is seen at every port and register.
* `Constraints <constraints.rst>`_ derives the timing constraints of each mode.
* `Integration <integration.rst>`_ gives the chip team the outline, pins, supply taps, clocks,
  resets, port budgets and the scan and BIST pin map. Its layout tables are generated, and
  ``doc/scan_chains.csv`` and ``doc/bist_map.csv`` hold the scan and BIST tables for the checks.
* `Design review <design_review.rst>`_ keeps the review findings, their fixes and their tests.
