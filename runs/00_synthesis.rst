Synthesis and lane count
========================

The first synthesis of the complete RTL, with three lanes, gave 39,628
standard cells and 7,861 flops besides the 60 pads and 10 memories, against
31,700 cells and 8,770 flops planned.

=========================  ===========  ===========  ========  ========
unit                       plan cells   plan flops   cells     flops
=========================  ===========  ===========  ========  ========
``bpc_in_if``              1,000        350          1,361     334
``bpc_framer``             3,000        1,200        2,402     452
``bpc_dispatch``           1,500        500          223       60
``bpc_lane``, each         6,800        1,700        8,677     1,750
stations                   not planned               381       375
``bpc_alloc``              3,000        700          7,236     870
``bpc_interleave``, out    2,500        900          1,959     513
clock, reset and test      300          20           48        7
total                      31,700       8,770        39,628    7,861
=========================  ===========  ===========  ========  ========

Each lane is 27% over its plan, and the allocator 2.4 times its plan, about
half of it (3,485 cells) in the products of the slope compare. With two lanes
the same script gave 30,526 cells and 5,977 flops, which is nearer 31,000.
Three lanes were kept: the specification allows each lane 4 Msamples/s, so
12 Msamples/s needs three, and the testbench's sustained run measures 16.6
Msamples/s with them. The corrected planned size is therefore about 39,600
cells after synthesis, and about 49,000 placed cells with the clock tree,
hold and repair buffers, within the locked ceiling of 62,000. The full
record of the run, with the tool's own figures, is in the tools folder's
synthesis record.

The 52% starting utilization gives this netlist a core of 4.031 mm2
(2,278.56 x 1,769.04 um) and a die of 3,020 x 2,510 um (7.58 mm2).
