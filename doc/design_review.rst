Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and who worked concrete cases through it. A second
reading of the plan added the cases S1 to S3. The power plan of release 2.0,
which changes the clock structure, had a review round of its own by a reader
who had only the specification with the plan, and added the cases P1 to P12.
Row P13 is the capture padding that release 1.1 left. Release 2.2's error
clear and its metal-only ECO on the spare cells of release 2.1 had a round
of their own, by a reader who had only the specification, the interface
chapter, the RTL change and the ECO plan, and who worked the cases E1 to E6;
rows E7 to E15 are its findings. The timing plan of release 3.0's 140 MHz
grade had a round by a reader who had only the specification with that
plan and the two limits files. Rows G1 to G9 are its findings, and G10 to
G15 the six cases it was asked to work, with its figures. The compact die's
plan had a round by a reader who had only the specification with that plan,
the interface chapter and the compact die's two limits files, and who
worked nine cases and the bank read budget; rows C1 to C14 are its cases
and findings. The compact die's designed clock distribution had a round by
a reader with the same four documents, who worked eight cases; rows T1 to
T25 are its cases and findings, answered after the three attempts that
they cover (runs/13_clock_trunk.rst). Each fault below was
shown with a failing case, and the plan was fixed before the RTL was
written, except for the power plan, whose RTL was written beside it. The last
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
     - sign-off slack and frozen of release 1.1's ECO configuration (run 9); from release 2.0 the flow's capture round pads these paths (P13)
   * - L8
     - The capture cycle of the scan simulation exercised one of the 23 clock gates, so a gate with a faulty enable or test enable elsewhere would pass it.
     - moderate
     - Five capture patterns now set every gate's functional enable. 16 gates are shown both closed and open. The six node-bank gates and the framer's gate are shown open only, because with their enable low every register behind them has D equal to Q, so a closed gate cannot be told from an open one.
     - ``make scan-shift``, with bad netlists of a gate's test enable on ``test_mode``, its enable tied low and its enable tied high
   * - P1
     - The list reader skips the read of an odd entry fetched right after its even neighbour and takes it from the capture register. If the queue's last entry of a pass is at ``2k`` and a split appends a child at ``2k+1``, word ``k`` is written after it was read, and a later skipped read would return the old half.
     - serious if present
     - None needed. A pass fetches only the count loaded at its start, and appends go beyond it, so the child at ``2k+1`` is fetched only in a later pass, whose load clears the held flag. A reader assertion now fails on a list write to the held word while a skipped read is still to come. With the pass count left out of it, the assertion fires in the lane unit test, which shows that such writes do happen after a pass ends.
     - reader assertion in every simulation; ``make compare`` on all 12 bench runs; lane lockstep check
   * - P2
     - The coder skips a coefficient read when it holds the word. A block that reads no coefficient, a bank switch with the same word address, or a reset mid-block could leave a held word from an earlier block.
     - serious if present
     - None needed. The held word's valid flag has an asynchronous reset and is cleared in ``INIT`` at every block start, and a bank is fixed for a block. The dispatcher never writes the bank being coded, which an existing lane assertion checks.
     - lane assertion on coefficient writes; bench runs ``reset_mid`` and ``reset_phases``; ``make compare``
   * - P3
     - A gate samples its enable at the gate, about 0.5 ns ahead of its flops, so an enable from deep logic loses slack that a hold mux would not, and the plan sets no bound.
     - moderate
     - The gates' enable checks are timed by sign-off at every corner and mode, like any other setup check, and the goal keeps 0.43 ns of setup at the slow corner. The run record names the worst gate enables.
     - sign-off slack and the ``setup_slack_ns`` goal (release run)
   * - P4
     - Gated subtrees that the tree builder does not balance against the free tree make hold fail on short paths between them, scan hops included, and move the SRAMs' 0.5 ns clock advance.
     - moderate
     - The flow's clock report holds skew and each SRAM's advance at every corner, and hold is repaired and signed off in ``func``, ``shift`` and ``capture`` at the slow and fast corners.
     - clock report of each stage; sign-off slack in all three modes
   * - P5
     - Leaves sized for 0.150 ns at the typical corner reach about 0.23 ns at the slow corner.
     - low
     - None. The 0.150 ns clock pin limit is sign-off's, at the typical corner, and no SDC sets a slew limit on clock paths. The slow corner's read paths are timed with the real slews.
     - sign-off clocks and slack
   * - P6
     - Removing thousands of hold muxes could take the netlist below the frozen outline's utilization window of 50% to 54%.
     - moderate
     - The floorplan check holds the netlist's utilization at the floorplan to the window, on every landing.
     - floorplan check in CI
   * - P7
     - "Unchanged to the cycle at every port" had no stated check, and the workload may not reach P1 and P2.
     - moderate
     - ``make compare`` runs release 1.1's RTL beside the current RTL on all 12 bench runs and compares every output in every cycle. It fails on a gate enable made a cycle late.
     - ``make compare`` and ``make compare-bad`` in CI
   * - P8
     - ``scan_out[3]`` toggled in functional mode in 1.1 and is 0 in 2.0, and a ``test_mode`` input of the scan-out gate stuck at 1 cannot be found by scan, since ``test_mode`` is 1 throughout scan.
     - low
     - The interface chapter states that ``scan_out`` is 0 while ``test_mode`` is 0. The scan simulation shifts 64 cycles with ``test_mode`` low and fails if ``scan_out`` moves. The test notes in the integration chapter ask for one vector with ``test_mode`` low.
     - ``make scan-shift``, with a bad netlist whose scan-out gate is held open
   * - P9
     - The reset term opens a gate in reset for all its registers, so one without reset and without hold mux loads during reset, and a reset from the raw pad would leave the enable untimed.
     - low
     - None. The term uses each unit's synchronized reset, a timed register path. Registers without reset hold data that a valid flag qualifies, so nothing reads what they load in reset.
     - bench runs ``reset_mid``, ``reset_phases``; ``make compare``; four-state reset check
   * - P10
     - The saving column did not follow the stated rule ``6.5 n (1 - f) - 2`` uW, which gives more than the registers draw, and rows of release 1.1's gates were credited.
     - low
     - The text states the rule that the column uses, release 1.1's power of the registers times ``1 - f`` less each gate's own power, and the measured figures of the routed layout.
     - ``tests/power/groups.py plan``; sign-off power (release run)
   * - P11
     - The skipped reads' saving was derived from lane 0's counts and the access energy.
     - low
     - The text gives the measured change of the SRAM power on the routed layout.
     - sign-off power (release run)
   * - P12
     - The framer keeps its hold muxes for its testbench, so it might never be tested with its gates closing.
     - low
     - None. The front-end testbench runs two seeds with the gates working and a third with every gate held open.
     - front-end unit testbench
   * - P13
     - Release 1.1's capture ECO padded the functional inputs' hold to +2.66 ns (slow) and +1.14 ns (fast) with 188 cells, about twice what either corner needed, and cut ``out_ready``'s functional bound to +1.67 ns of slack. A layout rebuilt for 2.0 would need the same padding again.
     - moderate
     - The capture round is a stage of the flow, after the functional and shift rounds, and every hold round pads only the ends that miss the margin. On release 2.0's layout it added 90 cells and left +0.48 ns (slow) and +0.18 ns (fast) on the inputs, and ``out_ready`` keeps +3.92 ns.
     - sign-off slack in ``capture`` and ``func`` (run 11)
   * - E1
     - A type-4 word in each sequencer state: as a header, as a budget word, as a coefficient, and while the framer drains, sends node words or holds the loaded word.
     - none
     - None needed. Only a taken word in ``STATE_HEADER`` pulls ``keep`` low. A budget or coefficient is taken as data, and in the drain, node and loaded states ``word_ready`` is 0, so the word waits and is later taken as a header.
     - framer unit testbench phases ``cycle_header``, ``cycle_data``, ``cycle_waits``; bench run ``clear_values``
   * - E2
     - A type-4 word during discard, after a framing error of type 0, 3 or 5 to 15.
     - none
     - None needed. The state is not ``STATE_HEADER``, so ``keep`` stays 1 and the discard state holds the flag at 1 until ``rst_n``.
     - framer unit testbench phase ``cycle_discard``; bench run ``clear_framing`` (type 5)
   * - E3
     - Reset asserted or released just before, during and just after the cycle in which the clear is taken.
     - none
     - None needed. The asynchronous reset of the flag and the state is untouched by the ECO and overrides the new inputs, and no word is taken in the first cycle after reset, since ``in_ready`` stays 0 until both domains leave reset.
     - bench run ``reset_clear`` (12 resets swept across the clear); framer unit testbench phase ``cycle_reset``
   * - E4
     - A dropped configuration and a clear between blocks of one segment, in either order.
     - none
     - None needed. One word is taken a cycle, so the flag follows the order of the words, and the clear never touches the block count or the pending and segment configurations.
     - bench runs ``clear_segment``, ``clear_between``, ``clear_again``
   * - E5
     - Scan capture through the rewired logic.
     - none
     - None needed for function: only the D inputs of three scan flops changed, and their scan data, scan enable and chain order are as before. The capture responses do change (row E8).
     - ``make scan-shift`` on the ECO'd netlist; sign-off ``equiv`` with ``scan_en`` at 0
   * - E6
     - A hold miss on a rewired path, when no buffer may be added.
     - none
     - None needed: the paths into the three changed inputs keep 0.43 ns of hold at the fast corner. A miss would be fixed with spares: the cluster's buffer, its second inverter, or its XOR2 with one input tied, put on the ``keep`` branch, which is off the old setup path.
     - flow report ``11_eco_clear_changed_paths.rpt``; sign-off ``slack`` (hold, all modes, fast corner)
   * - E7
     - If a net that the change reads carried the other polarity (``_05496_`` as bit 13 itself), a type-6 header would clear the flag and a clear would become a framing error, and every routing and timing check would pass.
     - moderate
     - The ECO'd netlist is proved equal to the resynthesized 2.2 RTL and to the RTL itself, and the new bench runs are simulated on the routed netlist.
     - sign-off ``equiv`` and ``rtl``; ``make gatesim-extra`` (5 runs) with ``make gatesim-extra-bad`` on the base
   * - E8
     - A capture pattern of release 2.1 that loads state 000, ``word_take`` 1 and type 4 expects state 110 and flag 1; a good release 2.2 die captures 000 and 0. Joining the OAI21's A1 and A2 and the tied inputs also leave a few stuck-at faults untestable.
     - moderate
     - The integration chapter tells the test team to regenerate the capture responses for release 2.2. The project has no ATPG of its own.
     - none in the project (test program)
   * - E9
     - The flow's ECO report times only the three changed inputs, while nets such as ``word_take`` and ``word_data[15]`` feed other paths, the coefficient gate's enable among them.
     - low
     - The ECO stage also reports the whole chip, and sign-off times every mode at every corner on the ECO'd layout.
     - sign-off ``slack``, ``electrical`` (release 2.2 run)
   * - E10
     - The hold paths reported start at ``word_data[15]``; ``word_data[14]`` enters one gate later in the chain and may be up to 0.03 ns shorter.
     - low
     - None: sign-off reports the worst hold path of the chip, which lies elsewhere.
     - sign-off ``slack``
   * - E11
     - The OAI21's A2 was moved off its tie net because its way in lay under a clock wire, which reads as if A2 could then not be reached at all.
     - low
     - The ECO plan now says that A2 shares A1's Metal1 wire on the old ``state[1]`` input net, where the tie net had no room. Connectivity is checked by LVS.
     - sign-off ``lvs``, ``routing``
   * - E12
     - The reach is a Manhattan distance, but ECO wires stay below Metal5, which the memories block: a register at the north edge of the allocator's table and a cluster at its south edge are 159 um apart by the check and 795 um apart by any route below Metal5.
     - moderate
     - None in release 2.1, whose plan stays as written. From release 3.0 the reach is the length of a route around the macros and their halos, on a 4 um grid, to the nearest cell of a cluster, and the placement stage chooses the cluster centres by the same measure. Lane 0 takes nine clusters, because with eight its farthest register lay 388 um away by route.
     - ``make check-spares`` (worst register 336 um by route on the release 3.0 trial layout); the placement stage fails on a register over 380 um
   * - E13
     - The reach runs to a cluster's centre, while its cells lie up to 40 um from it, so lane 2's worst register can be 391 um from the spare it takes, over the 380 um.
     - low
     - None in release 2.1. The 760 um wire budget is met by either spare's own output wire; the 380 um split is a rule of thumb, not a limit of the kit.
     - ``make check-spares``
   * - E14
     - The spare flops can only join a clock net that is then rerouted whole, and the ECO's frozen clock tree forbids a new sink.
     - low
     - None in release 2.1. From release 3.0 each cluster holds a spare clock gate, whose clock pin joins the core clock before the tree is built and whose enables are tied low, and both spare flops take their clock from it. An ECO that needs a register drives the gate's enable high and leaves the tree as it is.
     - ``make check-spares`` (spare clocks) and its bad case of a flop clocked from a tie cell in ``make check-layout-bad``; ``make scan-shift``, which leaves the tied spare gates out of the capture check
   * - E15
     - The spares' 1.1% share of the cell area seemed too small against a cell area bound of 751,666 um2.
     - none
     - None needed: 9,869 um2 of spares and tie cells is 1.14% of the 869,012 um2 of placed cell area of release 2.1, hold buffers included.
     - ``make check-spares``
   * - G1
     - The plan let a path that cannot close stay open at 140 MHz, while it called both grades signed off. The allocator compare missed by 0.339 ns in release 2.2's layout, which alone would hold the grade to 133.6 MHz.
     - high
     - The plan now says that a path listed open leaves the 140 MHz grade unsigned, and that release 3.0 needs both configurations to pass. Such a path still gets no extra cycle.
     - ``make signoff`` runs both configurations; the README states each grade's verdict
   * - G2
     - The fixes change the netlist and the GDS, so none of release 2.2's sign-off (timing, power, IR drop, spare reach) carries over to the 117.6 MHz grade.
     - medium
     - Release 3.0 is a new base. Both grades are signed off on the new GDS, with the spare check on the new layout.
     - ``make signoff``, ``make check-spares``
   * - G3
     - A spare flop taken by an ECO onto a leaf clock net pushes that leaf past the 0.150 ns clock-pin slew limit (0.156 ns for the pin alone, 0.288 ns with 380 um of wire). Taken onto an SRAM's early clock, it misses hold into its neighbour by 0.83 ns at the fast corner.
     - medium
     - Each cluster's flops hang on a spare clock gate that the tree clocks (row E14), so a taken flop adds no sink. "Taking a spare" forbids the SRAM clock nets.
     - ``make check-spares`` fails a spare flop off its gate
   * - G4
     - The 380 um reach is a slew rule. An ECO at full reach adds 1.2 to 2.1 ns to a path, so none of the 525 endpoints within 0.3 ns at 140 MHz could take one.
     - medium
     - None in the layout. The reach stays a wire rule, and an ECO is timed at both grades before it is released. An ECO on a path with less slack than its delay can close only at 117.6 MHz.
     - listed as a weakness in the README
   * - G5
     - An SRAM input allows 0.595 ns of slew at the slow corner. The weakest spare, the ``o21ai_1``, meets it over only about 171 um.
     - medium
     - "Taking a spare" drives an SRAM pin only through the cluster's ``and2``, ``or2``, ``mux2`` or ``buf_2``, which reach at least 460 um.
     - sign-off's electrical check on any ECO
   * - G6
     - Lane 0's coefficient memory gets 0.65 ns, which misses its master's 1.0 ns offset by more than the 0.15 ns that the clock report allows.
     - low
     - The schedule lists that instance at 0.65 ns, and the report holds it to that. Its read keeps at least 0.11 ns by the reader's estimate.
     - the flow's clock report at every backend stage
   * - G7
     - At a byte budget of 3,008 to 3,010 bytes the output port carries 1,536 samples in up to 15,050 cycles, 14.288 Ms/s at 140 MHz, under the 14.3 Ms/s goal.
     - low
     - None in the design: 14.3 Ms/s is the lanes' rate, three blocks of 512 samples in 15,000 cycles. The specification states that the port sustains it for budgets up to 3,007 bytes.
     - the workload run at 140 MHz
   * - G8
     - The output pads' Liberty limits (2.6 pF at the slow corner, 1.2 ns of slew) lie below the 10 pF board load.
     - low
     - Unchanged since release 1.0: the pads' outside pins are listed under ``[[timing.macro_pin]]`` with the reason, and held to their tables' range.
     - sign-off's electrical check
   * - G9
     - Neither limits file holds the 40.0 mW power limit, though power rises with the clock.
     - low
     - The 140 MHz configuration has its own ``power_mw`` goal of at most 40.0 mW, in the workload at 140 MHz.
     - sign-off's goals check
   * - G10
     - Hold at the fast corner into and out of the early-clocked macros.
     - none
     - Out of a macro +0.71 to +1.09 ns after the offset tolerance and 0.40 ns of skew. Into a macro +0.71 ns at 1.0 ns of offset and +0.19 ns at 0.5 ns.
     - sign-off's hold in every mode
   * - G11
     - Scan shift and capture with the macro offsets.
     - none
     - A read has about 33 ns to spare at 40 ns. Hold paths are those of functional mode, and shift paths run between flops.
     - sign-off's shift and capture modes
   * - G12
     - ``out_clk`` and the 19 ns board budget at 35.715 ns.
     - none
     - The data window is 21.43 ns. Board setup keeps +1.70 ns at the slow corner (+1.30 ns after 0.40 ns of skew), and hold +11.47 ns.
     - sign-off's port budgets
   * - G13
     - The input synchronizers at 140 MHz.
     - none
     - 5.79 ns of resolution time. The Liberty gives no time constant: with an assumed 38 to 97 ps the MTBF per bit is at least 1e20 s.
     - sign-off's crossings check
   * - G14
     - Power and IR drop at 140 MHz.
     - none
     - Scaled from release 2.0, about 31.1 mW. The documents give no IR figure at 117.6 MHz, so the reader could not judge it.
     - sign-off's power and IR checks at 140 MHz
   * - G15
     - A spare flop as a data cell under the new clocking.
     - none
     - It drives 380 um and a macro pin with 0.494 ns of slew, and reaches 464 um to a macro pin.
     - ``make check-spares``
   * - C1
     - A block boundary: the dispatcher's first write to a bank in the cycle after the coder releases it.
     - none
     - None needed: the release passes the return station and the dispatch path, so the first write reaches a bank at least 4 cycles after the coder's last read of it.
     - the wrapper's assertion in every bench and extra run; the alternating-bank case of ``tests/unit/coef``; ``make compare`` against release 3.0
   * - C2
     - A reset in mid-block, then the first block after the reset.
     - none
     - None needed: the bank flags, ``active_bank``, the stations and the dispatcher leave reset on the same edge, and every bank is written whole before it is marked loaded.
     - bench runs ``reset_mid`` and ``reset_phases``; ``make compare``
   * - C3
     - An error clear, and a framing error, in mid-block.
     - none
     - None needed: neither can fall inside a block's 512 words, and neither touches the bank flags.
     - the five error-clear runs and the ``framing`` run; ``make compare``
   * - C4
     - Scan shift with random request registers can read and write one bank in one cycle, which the wrapper's assertion would flag in a simulation of scan at RTL; in capture the banks' outputs are unknown to a pattern generator.
     - low
     - None needed: scan is inserted by the layout and simulated on the routed netlist, which carries no assertions, and the macro then writes, since the write wins. The bank outputs are SRAM reads that the tester cannot know, as on the first die.
     - ``make scan-shift`` on the compact die
   * - C5
     - Hold into and out of the banks at the fast corner, with and without an early clock.
     - none
     - None needed: out of a bank at least 1.0 ns is left (1.75 ns of clock to ``DOUT`` with derate, less 0.70 ns of offset at most); into a bank the 0.5 ns offset covers the 0.43 ns of address hold. Without an early clock about 250 bank inputs would need some 0.45 ns of delay each.
     - sign-off slack (hold +0.046 ns at the fast corner); the flow's clock report of the offsets
   * - C6
     - The floorplan's fit: rows and halos of a band, the east column with the table, and the stream-read buses in the narrower core.
     - none
     - None needed: the band is 589.71 um with its halos, the lower row 1,281.1 um and the east column the table's width with its halos. The middle band's stream-read bus passes the table through the 99 um east of that band's list memory.
     - ``make check-floorplan``; the bus plan (``doc/compact/bus_plan.rst``)
   * - C7
     - The pockets above each upper bank and below each lower bank hold about a third of a band's free area but open only to the west column, about 1.1 mm by route from the channel's east end. Lane paths between a pocket and the channel miss at 140 MHz (the first placement's long wire at -1.466 ns).
     - medium
     - The floorplan stays: the lane regions keep each lane in its band for global placement, and repair at 140 MHz closed the long wires. The worst long wire at sign-off is lane 2's coder, cells 1,251 um apart in sum, against 2.6 mm in release 3.0.
     - sign-off slack at 140 MHz (+0.058 ns); runs/12_compact_die.rst
   * - C8
     - A bank read at 140 MHz with its offset at the low end of the tolerance (0.30 ns) keeps about 0.16 ns, less the 0.21 ns by which the flow's extraction had read optimistic; and the bank's read register stands behind a mux, where the rule that places read registers at the pins does not reach.
     - medium
     - The offset stays at 0.5 ns: the routed offsets came to 0.51 to 0.60 ns, and the flow now times the routed stages on the extraction scaled as sign-off scales it. No SRAM read lies within 0.3 ns of failing at sign-off's extraction. The read register is left to placement.
     - ``make timing-classes CLASS_STAGE=10_eco_capture`` on sign-off's extraction; sign-off slack; the flow's clock report
   * - C9
     - IR drop on the narrower grid at 140 MHz could not be judged from the plan.
     - low
     - The grid is the first die's (straps on TopMetal1 and TopMetal2 at 75.6 um, fed at the core supply pads), over a smaller core. Sign-off's drop is now given.
     - sign-off ir (0.141% at 117.6 MHz and 0.166% at 140 MHz on the worst rail)
   * - C10
     - The bonding on the shorter north and south edges could not be judged: the package's finger positions and bond-wire limits are not in the plan.
     - low
     - The pads keep their edges and order; the pad list gives each bond pad's centre for the package team, who check the wires. Open for the package.
     - ``make pad-list`` (``doc/compact/pads.rst``)
   * - C11
     - The spare reach could not be judged: the plan gave no cluster counts for this floorplan, and lane 1's six might not reach its pockets.
     - low
     - Lane 1 takes eight clusters, and the status flags, which belong to no unit, one of their own: every register lies within 352 um by route.
     - ``make check-spares``
   * - C12
     - The read register's held word across the reuse of a bank, or across a reset, could not be judged.
     - low
     - The wrapper keeps the first die's read rules, so the lane's skip of a re-read behaves as before in every cycle.
     - ``make compare`` equal in every cycle on 17 runs; the lane lockstep with the banks; the read-hold cases of ``tests/unit/coef``
   * - C13
     - The plan put every register within 1.9 mm of the clock pad; the core's far corners lie 2.82 mm away.
     - low
     - The figure is corrected.
     - the specification
   * - C14
     - The locked limits give ``in_clk`` and ``out_clk`` no uncertainty.
     - none
     - None needed: the sign-off configurations add 0.05 ns and 0.25 ns to both, in every mode that has them.
     - sign-off clocks and slack
   * - T1
     - A register pair in different bands at the slow corner with 5% derates: release 4.0 loses about 0.55 ns to derate and skew, the trunk about 0.39 ns, if the timer removes the common path.
     - low
     - The timer removes it (0.232 ns on release 4.0's worst setup pair, in the flow's clock report). On the global routes at 140 MHz attempt 2 reads setup +0.413 ns and attempt 3 +0.260 ns, against +0.050 ns for release 4.0 on the same basis.
     - ``make judge-clock`` on each attempt; runs/13_clock_trunk.rst
   * - T2
     - A clock gate's enable at 140 MHz: the gate clocks 0.5 to 0.7 ns ahead of its registers, so its enable keeps about 6.0 ns against 6.6 ns for a register pair.
     - medium
     - Measured rather than split: on the unscaled global routes no setup endpoint of attempts 2 and 3 lies within 0.3 ns, the clock-tree class included. No attempt was routed, so no routed figure stands.
     - ``make timing-classes CLASS_STAGE=7_grt`` on each attempt
   * - T3
     - Hold into the banks and the table at the fast corner: their 0.5 ns offset shrinks to about 0.25 ns, below the macro's 0.40 ns of hold.
     - medium
     - The fast-corner offsets on the global routes run 0.19 to 0.51 ns in attempt 3 (release 4.0: 0.14 to 0.50 ns), and hold repair keeps its 0.1 ns margin before routing. Hold at the fast corner reads +0.058 ns there, against +0.037 ns for release 4.0 on the same basis.
     - ``make judge-clock`` (fast); the hold repair of each stage
   * - T4
     - Hold out of the SRAMs at the fast corner.
     - none
     - About +0.95 ns of margin, and more behind the bank select.
     - sign-off hold at the fast corner
   * - T5
     - ``out_clk`` and the output registers against the port window at 140 MHz.
     - none
     - About +1.2 ns remains. The 10 ``clk`` registers on the timed ports lie within 0.049 ns of their mean in attempt 3 (release 4.0: 0.078 ns).
     - ``make judge-clock``; sign-off port timing
   * - T6
     - The plan's port window of 0.3 ns appears in neither limits file, and ``in_ready`` has no output budget there.
     - low
     - The window is the flow's own clock report check (2% of the period or 0.3 ns), and the plan now says so. ``in_ready`` stands on ``in_clk`` as in release 4.0.
     - the flow's clock report
   * - T7
     - Scan shift and capture at 25 MHz on ``clk``.
     - none
     - Setup has over 35 ns, and the hold repair of each mode's ECO round pads the chain links as before.
     - sign-off shift and capture modes
   * - T8
     - The ``in_clk`` registers see ``clk`` through the test clock mux in shift and capture, which a tree built in functional mode may leave about 1 ns late.
     - medium
     - The tree builder counts the time behind the mux as behind a gate, and attempt 1 hangs the mux by that time. Under the shift mode's constraints attempt 3's 7,923 registers spread 0.356 ns at the slow corner and 0.172 ns at the fast corner, against 0.417 and 0.255 ns for release 4.0.
     - ``make judge-clock`` with ``SDC=constraints/shift.sdc``; runs/13_clock_trunk.rst
   * - T9
     - The spine and branches cross SRAMs, which block Metal1 to Metal4, so the planned 885 um spine and the branch lengths cannot stand.
     - high
     - The global router takes them round on Metal4 and Metal5: the spine about 1.7 mm, the branches 0.9 to 1.1 mm, each SRAM tap 1.8 to 1.9 mm. The branches' far ends still arrive within 0.03 ns. The plan's figures are corrected.
     - the guides of ``make clock-attempt``; runs/13_clock_trunk.rst
   * - T10
     - The trunk beside the stream read buses in band 1's channel, with only double spacing and no separate routing order.
     - low
     - Counted again: the nine nets at the hub take up to 27 of about 200 Metal5 tracks there. No attempt's global route overflowed. No shield was added.
     - the global route's overflow of each attempt
   * - T11
     - The TopMetal2 spacing rule.
     - none
     - The trunk stays off the TopMetal layers.
     - sign-off DRC
   * - T12
     - IR drop at the hub, where nine ``buf_16`` switch together.
     - low
     - Not judged: the flow's IR check runs at placement, before the trunk exists, and no attempt was routed. The average current at the hub is small against the limit.
     - none for the attempts
   * - T13
     - The root buffer stands inside the stream memory's halo, where rows or rails may be cut.
     - medium
     - The rows run under the halo, and the placement checks of every attempt passed with the root fixed there. Its grid connection and LVS were not reached, since no attempt was routed.
     - ``check_placement`` in the clock stage of each attempt
   * - T14
     - A spare flop clocks late by the spare gate's delay once an ECO opens its gate.
     - low
     - As in release 4.0: each ECO is timed at both grades.
     - the timing of any ECO
   * - T15
     - The ECO rule's forbidden clock nets do not name the new chain cells.
     - low
     - The SRAM clock buffers keep the names ``sram_clock_*``. The trunk's nets run 1 ns or more ahead of the registers and must not clock a spare either; the rule is to be widened when a trunk layout is built.
     - ``make check-spares`` on a trunk layout
   * - T16
     - The insertion column runs past the 3.0 ns goal, which the plan's own estimates already miss.
     - medium
     - The goal stands as given, and the plan shows that a tree with a fanout limit of 8 behind the pad's routed input stage of 1.30 ns needs about 1.6 ns more at its shortest. The attempts reach 2.44 to 3.27 ns on the global routes, about 3.35 ns and more routed: missed, and listed as pending.
     - ``make judge-clock``; signoff/pending
   * - T17
     - The cell and level counts disagree.
     - low
     - Corrected: at least eight cells from the pad's core pin to a register behind a large gate, 9 to 11 in the attempts, 12 to 13 in release 4.0.
     - the specification
   * - T18
     - The SRAM steps are trimmed on the placement estimates, which routing moves by up to 0.18 ns.
     - low
     - So it was: on the global routes attempt 2's offsets reach +0.22 ns and attempt 3's +0.19 ns over their aims, past the goal of 0.15 ns. A re-trim on the trial global route was not tried.
     - ``make judge-clock``; runs/13_clock_trunk.rst
   * - T19
     - Steps at the chain's head near the hub would leave a ``buf_4`` driving the long wire.
     - none
     - The steps stand beside the macro, ahead of its buffer, and the long wire hangs on the ``buf_16`` tap.
     - the flow's clock report slew check
   * - T20
     - ``buf_4`` leaves break the gating rule of ``buf_2`` leaves, and the pads add power.
     - low
     - Attempt 1 was changed to ``buf_2`` leaves split at 100 um before it ran. Its pads still took the clock network's power 45% over release 4.0's.
     - ``make judge-clock`` (typical); runs/13_clock_trunk.rst
   * - T21
     - The fast-corner shares, setup at 117.6 MHz and hold at the slow corner are missing.
     - low
     - The fast-corner trunk figures are added. Setup at 117.6 MHz has 1.36 ns more than at 140 MHz on one layout, and hold at the slow corner reads +0.27 to +0.30 ns on the global routes of attempts 2 and 3.
     - ``make judge-clock``
   * - T22
     - The nine ``buf_16`` at the hub compete with the read registers in band 1's channel.
     - low
     - Not moved: on the global routes of attempts 2 and 3 the memory-read class has no endpoint within 0.3 ns. The hub cells' places against the pin fronts were not checked.
     - ``make timing-classes CLASS_STAGE=7_grt``
   * - T23
     - The SRAM taps leave the spine before the hub, which leaves more of a read's clock path unshared.
     - low
     - The reads keep over 0.3 ns on the global routes; region taps for the banks were not tried.
     - ``make timing-classes CLASS_STAGE=7_grt``
   * - T24
     - Attempt 3 pads at the slow corner only, so the fast skew may miss its goal.
     - low
     - Measured: attempt 3 reads 0.126 ns at the fast corner against the goal of 0.12 ns.
     - ``make judge-clock`` (fast)
   * - T25
     - The plan cited a review finding by its row.
     - low
     - The plan now describes the change itself.
     - the specification

Changes to the top-level testbench
----------------------------------

Release 2.2 let the top-level testbench learn packet type 4. The bench was
changed by adding to it, with one guard added to an existing check:

#. A function ``case_file_exists`` opens an optional case file.
#. The feed keeps a queue of clear headers and an index into it.
#. The checks keep the expected changes of ``status_error``, an index into
   them and a count of its falls.
#. ``load_stream`` clears that state for every case.
#. ``load_stream`` reads ``NAME.error.hex`` where a case has one.
#. The header scan takes type 4 as a header of one word. Types 0, 3 and 5
   to 15 still end the scan as a framing error.
#. ``load_stream`` prints the number of clears and listed changes.
#. The input driver counts the clear headers taken.
#. The existing check that ``status_error`` never falls without a reset now
   applies only to cases without clear headers.
#. A new check fails a fall of ``status_error`` that no taken clear header
   precedes.
#. A new check follows each change of ``status_error`` against the case's
   list.
#. ``finish_stream`` checks the number of those changes.
#. A new test, ``reset_clear``, sweeps a reset across the first clear of a
   case.
#. The test names ``reset_clear`` and ``clear_drop`` to ``clear_framing``
   join the main dispatch.

The twelve runs of ``design.json`` and their cases are unchanged. The five
new runs stand under ``[[extra_bench]]`` in the sign-off configuration.
