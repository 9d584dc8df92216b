Top synthesis, run top-s1
=========================

``make top-synth`` synthesized the top's own logic with the eight slices
as black boxes. It decided the slice count and the top's scan chains.

Lines from the synthesis log::

    synth: 44982 cells, 16236 flops, 24 clock gates, SLVT 8.7%, area 7501 um2 with macros

The slice synthesized to 20,025 cells (run slice-p2). The engine therefore
comes to 8 x 20,025 + 44,982 = 205,182 cells with eight slices, and about
6 x 20,025 + 44,000 = 164,000 with six. Eight is nearer the planned
224,000, so ``NUM_SLICES`` stays 8.

The top's own logic is 44,982 cells against 16,000 planned and a 32,000
ceiling. Its 16,236 flops are most of it: the 13-header egress buffer holds
7,514, the per-slice command queues, counters, dispatch and merge registers
most of the rest, and every flop maps to DFFHQNx1, whose only output is
inverted, so a flop that feeds another flop or a port needs an inverter. The
ceiling is not met, and the figure stands in ``signoff/pending``.

About 15,700 of the flops are in the core domain, against the plan's 9,000,
so four core chains would each hold about 3,900 flops. The top now has six
core chains and one fabric chain.
