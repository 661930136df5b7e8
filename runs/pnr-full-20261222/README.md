# Full place and route after the structural changes

These runs placed and routed the whole device after every unit boundary was registered
(credit streams between units, local reset copies, replicated control), the FFTs dropped
from 32 to 23 multipliers each, and the sys multipliers got DSP blocks of their own again.
Each ran as `make BUILD=<folder> full` from a `git archive` snapshot of the commit named,
Yosys 0.69+post and nextpnr-ecp5 0.11.1 with the options of `flow/pnr.sh` (static placer,
router2, three threads per seed, four seeds side by side) on a machine shared with other
simulations.

## First run (473e425)

```
TRELLIS_COMB 61189/83640 73.2%   TRELLIS_FF 58830/83640 70.3%
DP16KD 146/208 70.2%             MULT18X18D 126/156 80.8%
hold violations after routing: 0
```

| Seed | sys | chan | cap_a | cap_b | eth_rx | Hold | Crossing check | Pull check | Bitstream |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 84.22 | 81.02 | 208.64 | 132.84 | 162.07 | 0 | passes | passes | packs by hand, 1,692,572 bytes |
| 2 | not routed | | | | | | | | |
| 3 | not routed | | | | | | | | |
| 4 | 99.61 | 91.85 | 195.39 | 167.50 | 169.38 | 0 | passes | passes | packs by hand, 1,696,951 bytes |
| target | 125.00 | 107.14 | 156.25 | 156.25 | 125.00 | 0 | | | |

Frequencies are in MHz. Seeds 2 and 3 had their least overuse at iterations 29 and 22 (502
and 737 wires) and were stopped at iterations 50 and 47 with 5,435 and 4,414 overused
wires, rising. No multiplier was moved to another clock line (no `remapped` line in any
log), so the crossing check needed no netlist and passes on both routed seeds: the DSP
blocks of one clock each fix finding L1 on these seeds. Against dd8a41c (sys 80.9 to 90.7,
chan 80.6 to 91.9, cap_a 135.6 to 144.4, cap_b 146.1 to 150.4 MHz) both captures met on
seed 4 and cap_a on seed 1, and sys and chan improved on seed 4.

The worst paths, all of one to six logic levels with most of the period in routing:

| Seed | Clock | Path | Logic / routing ns |
|---|---|---|---|
| 1 | sys | `u_eth.engine` request header through the header test into the engine state | 1.48 / 10.40 |
| 4 | sys | `u_norm.record_first` through the pass decision to the enables of `pass_j`, placed 70 tiles away by the output stage | 0.94 / 9.10 |
| 1, 4 | chan | `u_fft_a.input_buffer` frame and branch registers through the continuity test to the clear of the read counter | 1.76 / 10.58, 9.12 |
| 1 | cap_b | `u_cap_b.trim_cross.acknowledge` to the enables of the trim registers by every lane | 0.57 / 6.95 |

The placement picture shows why routing dominates: the engine fills the lower left two
thirds of the die, and the Ethernet unit, whose pins are on the top edge, is spread down
the whole right side between the B channelizer and the sifter.

![placement, seed 4](placement-473e425-seed4.png)

![congestion after ten iterations, seed 2, not routed](congestion-473e425-seed2.png)

Each of the four paths got a fix in the RTL before the next run, all bit-exact and each
passing the unit and top-level tests: the FFT input starts its frame read a clock after the
frame completes (419c9c1), the normalizer loads its pass index a
clock after the decision from a kept copy (4235cdb), the register engine's header test ends in a
register of its own (3a59607), and every bus crossing decides its load a cycle ahead into a
copy per byte (4197cd9).
