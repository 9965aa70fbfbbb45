Partition view for the top
==========================

Until the partition is routed, the top reads an abstract written from the
partition's placed database: ``write_abstract_lef`` for the LEF and
``write_timing_model`` at the slow corner for the Liberty view
(``make abstract``). Both are estimates.

The first timing model put 14.4 ns of clock tree delay on the partition's clock
pin, the delay of the bare clock net to 3,778 flops through the clock gates,
which ``write_timing_model`` counts into every arc even with ideal clocks. The
top then failed by 9.3 ns at the partitions' pins (``top_place_1``)::

    8.28 ^ u_part3/clk (rau_part)
  -10.68   -2.40   macro clock tree delay
   -1.64   -4.04   library setup time

The view is now written after a quick tree built in the same session (clusters
of 8, root buffer ``sg13g2_buf_16``), which gives 2.3 to 2.7 ns. The placed
database is not changed. The top then met setup at placement by 0.105 ns
(``top_place_2``). The views were written with the functional SDC, which sets a
driving cell on every input, so each arc also holds the clock port's driver.
