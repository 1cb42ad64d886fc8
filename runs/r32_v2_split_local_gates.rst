r32: release 2.0, local gates split by place
============================================

``make all`` at commit ``9fc2cab`` (30 local gates in the RTL, each split by
place into copies of at most 160 registers at their centroid, fed from a
buffer beside the regional gate, with the family balance of R2.0-3), still
on the settings of release 1.x. The flow ran to the GDS without an error.

Its clock report and power run were under way when the machine was shut
down, and none of their figures were kept. The same RTL and clock scripts ran
again with the layout changes of r33 and r34, whose figures stand there.
