Top, placement regions and the remaining long paths (R1 to R2)
==============================================================

Starting point M3: -147.1 ps. The path from tile 7's ``part_hold`` had a 148 ps clock-to-output
in the tile and 970 ps in the top, although its logic is an OR of eight holds and the other
causes. The stall module's 50 cells were spread from (550, 25) to (135, 190) um, and synthesis
had moved part of the sequencer's wait logic into it.

- R1: the other causes form one kept net and the holds another, ORed last before each of the
  three stall registers, in a 14 x 14 um region at the inner corner; the softmax-gradient unit
  in a 96 x 48 um region beside it; each bank's adder in a 24 x 24 um region in the middle of
  its SRAM channel (bank 0's adder had been spread over 80 um); a middle register on half B's
  seed words. Result -41.1 ps. ``part_hold`` to the stall now has +458 ps.
- R1W: the bank channels widened from 30 to 40 um. No gain on the adders, and the reset path to
  the east end fell to -196 ps, so the channels stay at 30 um.
- R2: half B's seed requests registered as a whole (a registered flag ANDed with the live
  request had put the AND gate mid-die), and the bank adders run without an enable, which takes
  a multiplexer off their first stage. Result -21.3 ps, TNS -215 ps, 32 failing endpoints, hold
  +14 ps. The block pair figure is 1,024.

What was left in R2:

- The FP32 adders' first stage, 24 to 28 levels (about 900 ps of logic), in the banks (-11.7 ps)
  and the softmax-gradient unit (-15.1 ps). The same placement swings by about 50 ps with the
  threshold voltages that repair picks.
- The core reset from the synchronizer at the west edge to tile 7 and to the retire unit's
  synchronizer, one cycle for about 700 um (-21.3 ps). Fixed afterwards in the RTL: each half's
  tiles take the reset through a register of their own, and the retire unit's synchronizer
  takes the reset port.

Placing the reset synchronizer in a region at the corner (R3) made the reset paths worse
(-213 ps) and was reverted.
