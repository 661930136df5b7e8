# Timing closure of the search units placed alone

`fft_real512`, `boxcar_snr` and `sifter` were synthesized and placed alone in the full
configuration (Yosys `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11.1 `--out-of-context
--placer static`). The FFT was placed on 21 December by `flow/ooc_fft.sh 1` and
`flow/ooc_fft.sh 2` on two threads, and the search units with their credit boundaries on
22 December by `flow/ooc_search.sh 1 2 3`, one thread per seed. The target is 143 MHz for
the FFT and 167 MHz for the search units, and every unit meets it on seeds 1 to 3. The
resource figures are the same for every seed.

## Results

| Unit | Fmax, seeds 1, 2, 3 (MHz) | Logic cells | Registers | RAM write cells | Block RAM | MULT18X18D |
|---|---|---|---|---|---|---|
| `fft_real512` | 154.7, 153.4, 153.4 | 7,685 | 5,094 | 92 | 8 | 23 |
| `boxcar_snr` | 175.1, 180.7, 183.4 | 3,906 | 3,276 | 138 | 0 | 10 |
| `sifter` | 181.3, 173.6, 173.0 | 3,190 | 1,764 | 122 | 0 | 0 |

Logic cells are nextpnr's `TRELLIS_COMB` count, which includes both halves of every carry
cell and the cells of distributed RAM. Two FFTs take about 15,400 logic cells, 10,190
registers and 46 multipliers, and the two search units about 7,100 logic cells and 5,040
registers. The register counts of the FFT were halved from the first closure (7,847) by the
memories and in-block multiplier registers of the FFT specification. The products from three
multipliers then took the FFT from 32 multipliers to 23, at a cost of 928 logic cells and
1,609 registers (the sums and bias of the extra clock, the registered twiddles and the
copies of selects and addresses), and the FFT reached 153.4 MHz on seed 3 (run record
*Channelizer multipliers, power pairing and resets*). The credit boundaries, the input
registers of the settings and the copied control nets added 649 registers and 41 RAM write
cells to `boxcar_snr` and 576 registers and 45 RAM write cells to `sifter` (run record
*Search units behind credit boundaries, placed alone*).

## Cause and fix, seed 1

The search units needed several placements to reach 167 MHz, first in their original form
and again after the register reduction. Every run used seed 1 and the settings above, and
each fixed the path that limited the run before it. The limits were long chains behind
register enables, the slow outputs of block RAM and of the bare MULT18X18D, and selects that
were decoded in the clock that used them.

| Unit | Fmax (MHz) | Limiting path | Fix for the next run |
|---|---|---|---|
| `boxcar_snr` | 104.6 | credit sum to `g_ready` to every input register enable | `g_ready` registered, input registers loaded on every clock |
| `boxcar_snr` | 139.9 | context queue read into the lane adders | queue read a clock early |
| `boxcar_snr` | 148.0 | compare and select of the width tree in one clock | compare and select in separate clocks |
| `boxcar_snr` | 148.7 | valid-from difference of three operands | formed in two clocks |
| `boxcar_snr` | 154.5 | product saturation into the S/N registers | saturation registered |
| `boxcar_snr` | 164.4 | bare MULT18X18D between fabric registers | operands registered inside the MULT18X18D |
| `boxcar_snr` | none | routing failed on one arc of the constant net | unused multiplier inputs left unconnected |
| `boxcar_snr` | 156.0 | operand selection into the registered multiplier inputs | product registered inside the MULT18X18D instead |
| `boxcar_snr` | 173.6 |  |  |
| `sifter` | 96.8 | report decision of the degraded-run table in one clock | read, decide and apply in separate clocks |
| `sifter` | 127.4 | drain test of the waiting queue into the report pop | drain test registered |
| `sifter` | 131.8 | new row values compared and selected in one clock | comparisons registered first |
| `sifter` | 132.7 | priority encoder into the row read | pick registered ahead of the read |
| `sifter` | 158.0 | join test into the enable of its flag | join test registered |
| `sifter` | 147.7 | running minimum of the best S/N | compared a clock ahead with both candidates |
| `sifter` | 162.3 | release tests | tests registered before the decision |
| `sifter` | 163.4 | apply step of the run table | planned a clock ahead |
| `sifter` | 165.6 | release pick | pick registered |
| `sifter` | 180.0 |  |  |
| `boxcar_snr` | 143.9 | history read address formed in the clock of the read | address registered a clock ahead |
| `boxcar_snr` | 160.1 | signed compare and select of the width tree in one clock | key in offset binary, one unsigned compare |
| `boxcar_snr` | 161.6 | signed threshold compare into the hit register | threshold kept in the offset form of the key |
| `boxcar_snr` | 164.2 | slot decode into every multiplier operand | slot registered a clock ahead |
| `boxcar_snr` | 175.6 |  |  |
| `sifter` | 157.9 | free-row pick into the table index and the used bits | index registered a clock ahead |
| `sifter` | 177.1 |  |  |

The routing failure came with every unused multiplier input tied to a constant. Which pin
could not be reached was not isolated, because the final form leaves the unused cascade,
clock and reset inputs unconnected as Yosys does.

## Credit boundaries, seeds 1 to 3

The credit boundaries were placed in a second round, on seeds 1 to 3 side by side. The
design before it already missed 167 MHz in `boxcar_snr` on seeds 1 and 3. Its seed 2 ran on
two threads. The run record *Search units behind credit boundaries, placed alone* gives the
logs.

| Unit | Fmax, seeds 1, 2, 3 (MHz) | Limiting path | Fix for the next run |
|---|---|---|---|
| `boxcar_snr` | 163.9, 180.1, 164.6 | context queue read into the result queue's level | record fields read from the queue a clock before the result |
| `boxcar_snr` | 173.9, 168.9, 170.3 | product saturation into the S/N register, reach into the room bits, S/N into the width tree | none for timing, K_w load and record read without enables |
| `boxcar_snr` | 175.1, 180.7, 183.4 |  |  |
| `sifter` | 177.1, 179.0, 172.3 | priority encoder of the scan mask, release tests | none, the unit became a credit sink |
| `sifter` | 150.5, 162.2, 158.2 | result queue read through two adders into the time limit | queue head copied into registers on every clock, time limit formed from the horizon |
| `sifter` | 170.1, 167.0, 177.2 | signed S/N compare into the best-member copies | compare in offset binary on one carry chain |
| `sifter` | 181.3, 173.6, 173.0 |  |  |

## What failed or went unchecked

The units were placed alone only, so their effect on the routed `sys` clock of the whole
device is not part of this record.
