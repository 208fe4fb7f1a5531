Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and who worked concrete cases through it. A second
reading of the plan added the cases S1 to S3. Each fault below was shown with
a failing case, and the plan was fixed before the RTL was written. The last
column names the test, assertion or run that covers the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At a block's first plane the list holds only the root, yet 72 sets and 512 coefficients must be tested, so the read address would run into unwritten list words.
     - serious
     - Children go onto a stack in flops with priority over the list. A set's split is decided from the node codes in the selecting stage, list reads go through a skid buffer, and the reader never reads an unwritten word.
     - bench runs ``data_edges`` (consecutive significant sets, one-entry first list, all-maximum block); lane assertion that no list read hits an unwritten word
   * - R2
     - An all-zero 2x2x2 node and a node whose OR is 1 carried the same 4-bit MSB, so they looked alike at plane 0.
     - serious
     - Node code is MSB + 1, and 0 for an all-zero node, in 4 bits.
     - bench run ``data_edges`` (root MSB 10, all-zero node beside a node of 1, 12 planes)
   * - R3
     - Node MSBs were single-buffered, so block n+3's codes overwrote block n's while it was still coding.
     - serious
     - Two banks of node-code registers follow the two coefficient banks, and a bank is free only when both halves are.
     - bench run ``workload`` at full input rate, and ``data_edges`` with all-maximum blocks
   * - R4
     - Nine coefficients of +32767 at plane 14 exceed 2^33 of distortion, and a refinement pass can lower quality.
     - serious
     - Exact 42-bit reduction in the lane; the record holds 15 bits of rate and 33 bits of cumulative reduction shifted per block; the slope compare aligns the shifts.
     - bench run ``data_edges`` (all +32767, 0x5FFF magnitudes, low block beside bright blocks); model self-test
   * - R5
     - Without the first plane in the header, blocks with root MSB 14 and 9 could not be told apart.
     - serious
     - A 4-bit first plane per block, 15 for an empty block.
     - model decoder rebuilds every block of every case from the bytes alone
   * - R6
     - Half a period of output delay leaves 4.00 ns, but the 16 mA pad alone takes 4.24 ns into 10 pF at the slow corner.
     - serious
     - The flags are asynchronous to the board and bounded by a 20 ns maximum delay with a written reason.
     - sign-off timing (constrained, exceptions, slack) on the routed design
   * - R7
     - Lanes at 7,600 cycles a block outrun a port that needs 12,000 cycles a segment, so stream data was overwritten before it was sent.
     - serious
     - The interleaver releases each stream bank after sending the block, and a lane codes only into a released bank.
     - bench run ``workload`` (noisy data that fills the budget)
   * - R8
     - -32768 had no 15-bit magnitude and became 0.
     - serious
     - Saturate to -32767 in the framer and the model.
     - bench run ``data_edges`` (all -32768, all +32767)
   * - R9
     - After a bad header the next coefficients were read as headers and could change the configuration.
     - moderate
     - After a framing error every word is discarded until reset, with ``in_ready`` high; a bad configuration is dropped whole.
     - bench run ``framing``
   * - R10
     - An asynchronous clear of the output stage could change data inside the setup window and cut ``out_clk`` short.
     - moderate
     - The output stage resets synchronously; ``out_clk`` is low in reset and first rises at phase 0.
     - bench run ``reset_phases`` (reset in each of the five phases)
   * - R11
     - A station per lane band gave a 7-cycle stream read for lane 0, against the bound of 6.
     - moderate
     - One station each way, 5 cycles, the same depth for every lane; dispatch 3 cycles against 4.
     - latency simulation, and the bus plan
   * - R12
     - The die and core were understated by the bond pads and seal ring.
     - moderate
     - Die 2,480 um high, core about 2.4 mm wide.
     - floorplan check in CI (utilization and outline)
   * - R13
     - The memories need up to 1.04 ns of hold at their inputs.
     - moderate
     - Each memory clock pin is fed about 0.5 ns ahead of its neighbouring registers.
     - hold at the slow and fast corners after the clock tree, with the count of hold buffers
   * - S1
     - A list read and a write can meet on one word (entry 6 read while entry 7 is appended), which the macro does not handle.
     - serious
     - The lane compares the two word addresses and delays the read by one cycle on a match.
     - lane assertion that no read and write meet on one word; lane unit test
   * - S2
     - The output stage sampled a reset that asserts asynchronously, so ``out_clk`` could rise while data changed, or give an 8.5 ns pulse.
     - serious
     - The output stage has its own reset through two stages without asynchronous clear, and acts only while ``out_clk`` is low.
     - bench run ``reset_phases``; output stage assertions
   * - S3
     - A configuration applied at a segment boundary reached blocks of the previous segment still coding and its allocation.
     - serious
     - The bit-plane count and budget travel with every block, and the block record carries the budget to the allocator.
     - bench run ``config`` (a configuration arriving inside a segment)

Review of the signed-off layout
-------------------------------

The layout of the first sign-off was read in the same way. These findings
changed the flow, one RTL connection and the bus plan.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The floorplan derived the die width from each run's synthesized cell area, so a netlist a few cells larger widened the die by a 5 um step and broke the outline frozen at RTL freeze.
     - moderate
     - The frozen die and core boxes are figures in the floorplan settings. The floorplan stage checks that they hold the pad ring and lie on the row and site grid, and reports the utilization that its netlist gives.
     - floorplan check (frozen outline, utilization) in CI, with the bad cases of a die 5 um wider and of another core box
   * - L2
     - Every clock gate's test enable was tied to ``test_mode``, so in capture (``test_mode`` 1, ``scan_en`` 0) every gate was open, no enable cone could be tested and every gated register loaded at every capture edge.
     - serious
     - The gates' test enable is driven by ``scan_en``. ``test_mode`` keeps the test clock mux and the reset bypass.
     - testbench and unit testbenches, equivalence, and the capture cycle of the scan simulation, with a bad netlist in which one gate's test enable is on ``test_mode``
   * - L3
     - The stream read buses carried 41 to 43 repeaters on return legs of 431 to 759 um, and each request station stood at the interleaver's end, so the request leg to the stream memory ran up to 1.52 mm.
     - moderate
     - Placement moves every station register halfway along its route, and keeps none of the buffers that timing-driven placement adds at high overflow, so repair buffers the nets as they finally stand. The return legs keep their repeaters for a reason: each of the 64 merged return bits drives five prefetch entries, and each lane's valid drives 64 merge gates, so design repair buffers them for fanout, slew and capacitance. The bus plan gives each leg's repeaters by origin.
     - routed bus plan before and after, in the run record of the closure at the frozen outline
   * - L4
     - The bus plan timed a routed layout with an extraction that left every wire without capacitance, so each leg read about 3 ns more slack than sign-off's timing gives (lane 1 return leg 6.32 ns against 3.53 ns).
     - moderate
     - The bus timing reads the router's extraction with every capacitance scaled by 1.12, as sign-off scales the slow corner, and fails on a leg net without parasitics.
     - layout check cases of a routed timing without parasitics and with parasitics for no leg net
   * - L5
     - In capture (``test_mode`` 1, ``scan_en`` 0) the test clock mux puts the input side's flops on ``clk``, so the input FIFO's crossings (``write_gray`` and ``read_gray`` into their synchronizers, the FIFO words into ``word_data``, ``core_up`` into its synchronizer, the ``capture_valid`` hop) become paths inside ``clk`` whose hold no mode timed. At the fast corner, a mux branch that arrives earlier or later than the core tree by more than such a path's delay fails hold, and the tester captures a wrong value.
     - serious if present
     - A ``capture`` mode in sign-off times these paths. On the 1.0 layout the mux branch reaches its 299 registers at 0.911 to 0.932 ns at the fast corner and the core tree its registers at 0.913 to 1.010 ns, and the worst crossing hold is +0.141 ns (``write_gray`` into its synchronizer), so no change was needed.
     - sign-off slack, mode ``capture``, on the 1.0 layout and on release 1.1 (run 9)
   * - L6
     - ``scan_en`` was held by case analysis in both modes, so its net from the pad to 7,861 scan flops and 23 clock-gate test enables had no timing check and no budget. With ``scan_en`` dropped at the ``clk`` edge, as the shift budget allows for inputs, the nearest scan flops see it up to 1.18 ns before their clock at the slow corner, so the last shift edge loads functional data.
     - serious
     - ``capture`` times ``scan_en`` as an input. The tester changes it between 2.0 and 16.0 ns after a ``clk`` edge at the pads, as the interface chapter states, which leaves +0.82 ns of hold and +17.3 ns of setup at the slow corner. The net needs no change.
     - sign-off slack, mode ``capture`` (run 9)
   * - L7
     - In capture the tester drives ``in_data``, ``in_valid`` and ``out_ready`` from the ``clk`` edge on, as it drives the scan inputs in shift, while the first registers behind them are clocked 2.2 ns after the pad edge at the slow corner. Hold fails by up to 1.96 ns (slow) and 0.84 ns (fast) on all 18 inputs, and the capture edge takes the next pattern's input.
     - serious
     - An ECO on the 1.0 database pads these 18 paths with 188 hold buffers. Nothing else moved or changed, as the frozen check shows. The ECO leaves +2.66 ns (slow) and +1.14 ns (fast) of hold, more than it needed, and takes ``out_ready``'s functional bound of 8.5 ns down to +1.67 ns of slack.
     - sign-off slack and frozen, ``signoff/ammanford_bpc_eco.toml`` (run 9)
   * - L8
     - The capture cycle of the scan simulation exercised one of the 23 clock gates, so a gate with a faulty enable or test enable elsewhere would pass it.
     - moderate
     - Five capture patterns now set every gate's functional enable. 16 gates are shown both closed and open. The six node-bank gates and the framer's gate are shown open only, because with their enable low every register behind them has D equal to Q, so a closed gate cannot be told from an open one.
     - ``make scan-shift``, with bad netlists of a gate's test enable on ``test_mode``, its enable tied low and its enable tied high
