==================
Portrush-RAU block
==================

Portrush-RAU is the IP fragment reassembly unit of the four-port offload controller, built in
IHP SG13G2 at 117.1875 MHz. These documents describe it:

* `Plan <plan.rst>`_ is the specification, with the floorplan, clocking, power, scan and BIST
  plans and the budgets.
* `Interface <interface.rst>`_ gives what is seen at every port and register.
* `Constraints <constraints.rst>`_ derives the timing constraints of each mode.
* `Design review <design_review.rst>`_ keeps the review findings, their fixes and their tests.
