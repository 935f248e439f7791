Sizes and budgets
=================

This chapter derives the main sizes of the solver from the formats in the
solver specification, and records where they depart from the requirements'
estimates. Measured figures name the run they come from in ``runs/``.

Factor store
------------

A lane holds 2,048 entries in three planes. The structure word is 37 data
bits plus 7 check bits, and an L value is 32 plus 7. Each plane is stored 45
bits wide as five 2K x 9 block RAMs, so a lane takes 15 block RAMs and the
eight lanes 120. The store holds 8 x 2,048 = 16,384 off-diagonal entries per
plane. A factor of 16K nonzeros over 1,024 rows has 15,360 off-diagonal
entries, which leaves 1,024 entries (6%) for lane imbalance and fillers.

The largest case the formulation gives near both limits is ``full_n9m3h37``
(9 states, 3 inputs, horizon 37): 1,017 rows and 15,355 off-diagonal
entries, 16,372 nonzeros in all. With 8 states, 4 inputs and horizon 36 the
formulation gives exactly 1,024 rows but only 14,478 off-diagonal entries,
because fill stays inside the horizon stages. The compiler packs both without
fillers.

Vector slices
-------------

A slice holds 128 rows of 16 words in four 512 x 36 memories. Memories 0
to 2 hold the twelve words of the architecture. Memory 3 holds the SECDED
check bits of both D^-1 copies, the right-hand side ``b`` and two scratch
words, so a slice takes 4 block RAMs and the eight slices 32.

Block RAMs
----------

=====================================  ========  ========
Unit                                   Estimate  Design
=====================================  ========  ========
Solve lanes (3 planes)                 96        120
Vector slices                          24        32
Refactorization engine                 0         25
Sequencer and period control           2         3
CPU with 32 KB SRAM                    16        16
Gigabit MAC                            4         4
HyperRAM controller and trace          4         4
Total                                  146       204
=====================================  ========  ========

The design needs 204 of the device's 208 block RAMs, 58 more than the
estimate: 24 for the structure plane (8 lanes x 3), 8 for the D^-1 check
bits (one per slice), 1 for the row map of the period control, and 25 for
the refactorization engine. The engine's figure is 19 above the 6 planned,
because a row's entries are scattered over the factor store by the schedule,
so the engine keeps an index of every entry's address (16,384 x 14 bits, 14
block RAMs) besides its K value table, row table and work buffer. Scanning
the structure plane instead would take about 6.3 million cycles per
factorization (``doc/refactor.rst``).

Logic
-----

The requirements' LUT figures are estimates, and the architecture sets a
budget per unit within 54,000 LUT4 for the whole design. The figures below
are LUT4 plus two per carry cell (CCU2C). The solver's come from the
hierarchical synthesis of ``make vec-synth`` (yosys ``synth_ecp5
-noflatten``), the other units' from synthesis of the unit alone with
``-nowidelut``. The lanes and the crossbar are from ``runs/lane-size.md``
(commit 2cb3002), the slices from ``runs/vector-engine.md`` (baeaf08), the
sequencer from its connection to the refactorization engine (5f2e588), the
engine from its multiplier change (1028feb), the CPU complex from its fixes
(ca710d6), the MAC from commit 0d78b62, the trace from commit d907834, and
the period control and host bridge from commit 2ee8c8e.

==================================  ========  ======  =======================
Unit                                Estimate  Budget  Design
==================================  ========  ======  =======================
Solve lanes, 8                      14,400    17,000  15,164 (8 x 1,858, and
                                                      300 for the shared
                                                      write encoder)
Crossbar                            in lanes          4,723
Vector slices, 8                    9,600     13,600  28,600 (8 x 3,575)
Sequencer                           3,500     4,000   4,100 (3,102 LUT4 and
                                                      499 CCU2C, with the
                                                      rho decision and swap)
Period control                      in seq.           769
Refactorization engine              5,000     5,500   5,279, and 99 LUT RAM
                                                      blocks
CPU complex with motor I/O          4,500     5,000   4,903
Ethernet MAC                        2,500     2,750   2,289
HyperRAM controller and trace       4,000     4,400   2,870
Host bridge and register bus        1,000     1,100   639 for the bridge
Whole design                        44,500    54,000  72,944 packed, every
                                                      unit in
==================================  ========  ======  =======================

The whole-design figure is nextpnr's TRELLIS_COMB count after packing
(``make pack``, in CI) at commit 0d78b62, 87% of the device's 83,640, with
every unit in and every memory in the wrappers. It was 72,604 at commit
fa732b7, before the multiplier's rounding change (12 LUT4 more and one
carry cell fewer in each of the 18 multipliers) and the MAC's room test and
FCS change (54 LUT4 and 5 carry cells fewer). Those account for about 120
of the 340 cells; the rest comes from the mapping and packing of the
flattened design. It was 71,403 at commit
38bdee9 before the lane, slice, trace and MAC mends, 68,851 at commit
0da549d before the refactorization engine's speed-up, and 70,731 at commit
c964349 before the engine's queues, the clock-crossing FIFOs and the host
buffers went through the wrappers. Run 5 placed 69,573 without the engine
(``runs/pnr-5.md``).

The solve lanes with the crossbar are 19,887 against 17,000, or about 17,615
when the eight lanes and the crossbar are synthesized flat as the whole
design is (``runs/lane-size.md``). The vector slices are 28,600 against
13,600. The slice row is from ``make vec-synth`` after the second size pass
of ``runs/vector-engine.md``, which took the same figure from 4,222 to 3,575
and moved 53 LUT4 and 51 flops of the host path into the solver top. A
slice is one FP32 adder (577), one multiplier (211), a D^-1 decoder (158)
and about 2,630 of engine, port and host logic, mostly the selection of four
unit inputs among 28 sources of 32 bits, the addresses and write data of
four memories and the three comparisons of the clamp. Flattened with
``-nowidelut`` (``make vec-size``), the slice is 3,317 at commit b83d750.
The crossbar is the
eight-way selection of the addresses of 16 slice read ports, the data of 8
slice write ports and the data of 16 lane read ports, at five LUT4 per
selected bit. Its write addresses are the read addresses of the same slice
delayed by eight cycles. A lane is its FP32 adder (577) and multiplier
(211), two SECDED decoders (324) and about 730 of stream control, datapath
selects and the store's host port.

Multipliers
-----------

Each FP32 multiplier takes four 18 x 18 multipliers for its 24 x 24
significand product. The 16 multipliers of the lanes and slices take 64,
the refactorization engine 8 for its two multipliers and the CPU 4, which
is 76 of the device's 156 against the estimate's 92. The engine uses fewer
than the 24 planned because its four sums share one multiplier and one
adder. It misses its time target because its front end reads one structure
word per list entry (``doc/refactor.rst``).

Iteration time
--------------

The compiler gives the cycles per iteration of each case from its schedule
and the constants in ``rtl/params.json``, and the testbench measures the same
figure. The solve window is 90,112 cycles (see the control period chapter).
The figures for the full-size cases are in the README with the commit they
come from.
