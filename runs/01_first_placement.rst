First placement
===============

The first full netlist (39,611 cells, 7,859 flops, three lanes) was taken
through floorplan, scan swap, power grid, global placement, scan stitching
and detailed placement on the planned floorplan. The floorplan stage sized
the core from the synthesized area at 52% (4.031 mm2, 2,278.56 x 1,769.04 um,
die 3,020 x 2,510 um) and placed the ten memories in three lane bands with the
allocator's table in the east column. The planned 250 um west column did not
fit beside the memory rows, so the stage narrowed it to 191 um and kept the
20 um halos, as the floorplan rules allow.

The worst path missed by 0.116 ns, from ``u_alloc.slot`` to
``u_alloc.state[1]``: the slot register fanned out through five ``buf_1``
repair buffers in series into a ``nor2_1`` of 1.89 ns::

  rebuffer4943 ... rebuffer4947, then _33692_/Y nor2_1 1.891 ns

The units were still being completed at the time, and the allocator's RTL
changed before the next netlist. The same flow on that netlist gave positive
slack everywhere; which change removed the path was not isolated.

===============================  ==================  =====================
figure                           first RTL           final units
===============================  ==================  =====================
cells / flops                    39,611 / 7,859      39,568 / 7,861
setup WNS / TNS (slow)           -0.116 / -0.153 ns  +0.685 / 0 ns
utilization, floorplan / placed  52.0% / 55.8%       52.0% / 55.8%
IR drop VDD / VSS (estimate)     0.71% / 0.66%       0.83% / 0.83%
trial global route               routes              routes, 121% at worst
===============================  ==================  =====================

Both runs read an extra constraints file with input delays on ``out_ready``
and ``scan_in`` and an output delay on ``out_clk``, because the constraints of
the time left those endpoints unconstrained; the committed constraints and the
flow's check have since been corrected (see the first sign-off record). The
IR figures used the default activity, not the workload. Not checked then: DRC
of the pad ring, detailed routing, hold and the clock tree.
