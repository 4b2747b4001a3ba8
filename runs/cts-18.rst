cts-18: the first clock trees and their hold repair
===================================================

Three tree builds of place-17's repaired placement decided how the clock stage
is split into sessions. Each used SLVT buffers (BUFx12, BUFx8, BUFx4), the
macros' clock pins taken off the tree and hung on the nearest register leaf
afterwards, and the dividers moved up the core tree to the net that brings
the divided leaves' mean arrival nearest the core leaves'.

Both corners in one session. With SS and FF loaded together, setup repair at
SS went from -146.2 ps to +0.5 ps, and hold repair then found 15,891
endpoints. The worst, -160.9 ps, was on packer registers that capture from
clk_core on clk_quarter. At FF a divided clock takes the slow corner's
latency up to its divider, so these misses are not real, and padding them
would have cost setup on the same crossings. The run was stopped.

One corner per session. The tree and its setup and hold repair ran at SS
alone (3,876 hold endpoints, 4,375 hold buffers; setup +0.5 ps, hold +14.9
ps). A session at FF alone with the same 15 ps margin found 15,703
functional endpoints and had placed 14,810 buffers (+5.3 % area) when it was
stopped. With 5 ps it found 6,309 and placed 7,228.

Shift. The FF shift session then found 453 endpoints at up to -320 ps and
placed 11,995 buffers. The divided root muxes' shift inputs were still on
core leaves, so in shift the divided trees started a whole core insertion
late (half mux output at 712 ps against 148 ps for the core mux, SS). The
shift inputs now move to the divider's tap with the divider.

=========================================  ==========  =========
clock target, SS, placement wires          measured    limit
=========================================  ==========  =========
clk_core insertion (latest, a macro pin)   485.1 ps    350 ps
clk_core skew (divider flops included)     343.1 ps    80 ps
clk_half, clk_quarter insertion            417.8, 425.5 ps  420 ps
clk_half, clk_quarter skew                 26.1, 16.4 ps  80 ps
crossing skew core-half, core-quarter      52.8, 24.2 ps  80 ps
=========================================  ==========  =========

These figures are from scripts/clock_targets.tcl on the SS session's
database, before the FF sessions. The crossing targets are met by the tap
choice. Insertion and skew within clk_core are not: about 14,800 of the
21,300 clk_core sinks sit behind 355 clock gates, which the tree builder
drives from a tree of their own, and it balanced the two with 53 delay
buffers at the root.
