# Top-level scenarios after the credit boundaries

The four top-level scenarios pass on the RTL of d17b34b, in which every unit boundary is
registered and the held-back streams use credits. Their figures are close to those taken
on 21 December before the restructuring, and the wrong-event runs of each recipe still make
the comparison fail.

## Run

`make -j3 result-top-smoke result-top-modes result-top-resets` and then
`make result-top-xcheck`, reduced configuration, Verilator for the first three and Icarus
four-state for the last, on this branch (documents changed only, RTL as d17b34b).

```
PASS top-modes (237 s)
PASS top-smoke (238 s)
PASS top-resets (248 s)
PASS top-xcheck (47 s)
PASS trial sums taken back to back: 0 cycles held by the boxcar unit, largest gap 3 cycles, 3147 cycles held while the sifter was busy
PASS time from clock a's return to dual mode: 204.2 us against 312.5 us
PASS sys reset: burst within 64 samples after valid-from found: burst at 198, valid-from 195: d 2 t 198 width code 1
PASS tb_xcheck: 7250 samples of 70 control outputs known from 1000 to 30000 ns
```

## Results

| Test | 21 December, before the credit boundaries | d17b34b |
|---|---|---|
| `top-smoke` | 30 checks, 473 normalized samples, 1,098 raw candidates, 3 released candidates, 48 cutout datagrams | 30 checks, 473 normalized samples, 1,097 raw candidates, 3 released candidates, 48 cutout datagrams |
| `top-modes` | 28 checks, dual mode 204 µs after clock A's return, 441 normalized samples, 2 released candidates, 30 cutout datagrams | 28 checks, dual mode 204.2 µs after the return, 441 normalized samples, 2 released candidates, 29 cutout datagrams |
| `top-resets` | 49 checks, 509 normalized samples in two epochs, burst after the `sys` reset found 3 samples after valid-from at width code 1 | 52 checks, 508 normalized samples in two epochs, the same burst found 3 samples after valid-from at width code 1 |
| `top-xcheck` | 7,250 samples of 70 control outputs known from 1 µs to 30 µs | the same |

The cutout and raw candidate counts are those of the model's short and full runs that the
device's lists fall between, so a count one lower than before is still a pass.
`top-resets` now also checks that a request held behind the one that resets `sys` gets no
reply.

## Wrong events

Each recipe's wrong event made the comparison fail as required: the origin of a candidate
in `top-smoke` (candidate datagrams, entry 0), the count jump in `top-modes` (normalized
samples from j 304 on), and the `sys` and `chan` resets in `top-resets` (normalized
samples from j 187 and j 362 on, against j 361 before). On 21 December the comparison was
also seen to fail with `--corrupt-expected` (one candidate payload, exit status 1), and the
four-state check with `sram_t_we_n` forced to high impedance after 10 µs. These two were
not repeated here.

## Sifter hold

In `top-smoke` the sifter held the boxcar unit while it took clusters of about 1,000
members, about 6,600 cycles on 21 December and 3,147 cycles now, and the engine waited
meanwhile without loss. This concerns the specification's sizing of the sifter rather than
the RTL.

## What failed or went unchecked

Nothing failed. Line coverage and the smoke test on the synthesized netlist were not run
for this record, and no run of the full configuration was made.
