.. ============================================================================
.. model_sustained.rst  Sustained rate of the span order and slot rule
.. ============================================================================

=======================================
Run: sustained rate in the cycle model
=======================================

The span sequencer's load rule decides the sustained rate, so it was measured
in the reference model's cycle model before the sequencer's RTL. The review
had counted 76 to 83 cycles a tile for a rule that issues a load only after
the slot's old block is no longer needed.

The workload is 12 jobs, rotations 0, 5, 10 and 15 degrees by source scales
0.5, 0.75 and 1.0, each 16x8 tiles, behind a 100-cycle read latency at full
bandwidth with ``out_ready`` high. The commands were
``python3 model/dwp_model.py rate`` with ``--lanes 2``, ``--rule free`` and
``--load-cycles 2`` in turn. The planned rule printed::

    FIGURE tile_cycles 67.81
    FIGURE tile_cycles_15deg_scale1 70.73
    FIGURE lane_cycles_per_tile 271.2

The following table compares the two rules.

========================  =====  ===========  ================  ============
Rule                      Lanes  Cycles/tile  15 deg, scale 1   Lane-cycles
========================  =====  ===========  ================  ============
Load after last use       4      83.90        99.80             335.6
Write held (planned)      4      67.81        70.73             271.2
Load after last use       2      138.96       148.20            277.9
Write held (planned)      2      129.41       129.98            258.8
========================  =====  ===========  ================  ============

The planned rule meets 320 lane-cycles at both lane counts, and the simpler
rule misses it at four lanes. A queue of six spans gave 65.71 cycles a tile
and eight gained nothing more. The planned rule, serpentine rows and a queue
of at least four spans were kept.

The figures come from the cycle model, whose assumptions are listed in the
Reference Model document. They include no stream back-pressure and no read
contention. The testbench's workload run measures the RTL.
