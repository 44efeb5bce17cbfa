R18: the top's ECO with a hold margin of 15 ps
===============================================

R18 is ``make signoff THREADS=14`` at commit ``9c4adff`` (the top ECO's hold margin 8 -> 15 ps),
started at 14:12 in the same build folder as R17. Only the top's ECO and what follows it had new
inputs; the tile ran its sign-off again (PASS, setup +14.9 ps, hold +6.7 ps, 16 min).

The ECO
-------

The ECO read -54.1 ps, as in R17, and its repair did what R17's did (949 cells resized; by the
ECO's own count 523 threshold twins and 212 other cells; -37.2 ps on its estimate). With the margin of
15 ps, 513 hold endpoints were under it (R17: 68 under 8 ps), and 531 delay cells went in, all
placed (0 left). The nets of 67,014 pins of neighbouring cells were routed again (R17: 23,902),
with the memories' 832 pins.

The detailed router's first attempt stopped in its third iteration with DRT-1231 on
``operand[2558]_reg/SI``, a scan input whose net no ECO edit named: the same failure as on the
memory pins of R16, now on a standard cell. The retry removed that net's wires and began the whole
detailed route again at about 15:25 (35,955 violations after its first iteration, 11,861 after its
second).

The retry did not converge: after its fourth iteration the count stayed at 5,925 from the sixth
to the twentieth iteration (M2 end-of-line keep-out 3,024, M2 end-of-line 619, M2 shorts 522,
metal spacing on M1 to M3 1,065), and the run was stopped at 17:30 to land the session's work. R18
has no routed ECO, finish or sign-off figure; R17's stand.

What R18 shows: a margin of 15 ps puts 531 delay cells into the spine, whose neighbours' nets
(67,014 pins) the ECO routes again, and the routing of the crowded spine then neither stays free of
DRT-1231 nor converges. The hold miss of R17 (-0.08 ps on one endpoint) needs a fix that touches
few cells, such as a margin that counts the reference register's move, or chains only where the
final layout misses; the margin is back at 8 ps in the flow (the commit after this record).
