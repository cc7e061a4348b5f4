# Markdorf-RFE

Markdorf-RFE is the multi-read erasure-fusion retry engine of an enterprise
tape drive controller. When a sub data set fails, the drive reads it again up
to four times. The engine places each read by its sync anchors, fuses the reads
symbol by symbol into one array with erasure flags, and corrects the array in
place with an iterated C1/C2 Reed-Solomon product-code decoder. It is one flat
block, `rfe`, in IHP SG13G2 at 120 MHz, with twelve single-port SRAMs.

![routed layout](doc/layout.png)

**Status: not signed off.** The block is routed to GDS. The last whole
sign-off run passed timing in both modes at every corner, DRC, LVS, clocks,
routing, antennas, power and IR drop. It is not signed off because of the open
items below, which also stand in `signoff/pending`. The ECO revision has not
been started.

## Targets and results

Figures are from the second whole sign-off run of runs/009 (RTL of commit
a9cecf3, layout of the flow in that record), unless the row names another
run.

| target | requirement | result |
|---|---|---|
| core clock | 120 MHz, setup and hold at slow, typical and fast | setup +0.378 ns (slow), hold +0.044 ns (fast), both modes |
| port budgets | `rc_*`, `cd_*` 3.3 ns, `reg_*` 9 ns, `scan_*` 10 ns | met (slack and sdc checks pass) |
| insertion delay | at most 3.0 ns | 1.61 ns mean arrival, slow corner |
| clock skew | at most 0.7 ns | 0.29 ns |
| static IR drop | at most 3% per rail | 0.058% |
| utilization | 54% | 55.0% |
| size | about 31,000 cells | 75,167 synthesized cells (open, runs/lanes.rst) |
| fusion cycles at 8 lanes | at most 512 | 512 (bench `workload`) |
| iteration cycles at 8 lanes | at most 1,100 plus 2 per corrected word | 1,035 on the workload; every set of every run within the limit (the bench checks each) |
| coverage | 90% of lines and branches | 99.3% of lines, 98.0% of branches |
| DRC, LVS | clean | clean (the kit's extra rules and density not run) |
| scan | 8 chains, no mixed clocks | 398 + 7 x 1,384 flops, shift simulation passes (runs/005) |
| power | | 57.8 mW on the workload |

Open items:

- Electrical: after the flow's last fixes one net (`u_align.pass_reliability[7]`)
  has 318 fF against 300 fF (runs/009). No whole run has been made on that
  layout yet.
- Mutants: sign-off's mutant run stops before the draw, because the workload
  run fails on the RTL as Yosys reads it, with no mutant on, although the bench
  passes on the RTL, the synthesized and the final netlists.
- Record: runs/signoff.csv has not been written yet.
- Size: the decoders alone are about 53,000 cells, against a block estimate of
  31,000. The locked planned size (62,000) is twice the specification's figure.
- Not yet done: RTL freeze, the timing of the east pin plan at the final
  budgets, and the ECO.

## Using it

The project needs the installed `signoff` command (the project's sign-off) and
the synthesis, place-and-route, simulation and equivalence tools that
tools/README.rst names with their versions, plus Yosys, Verilator, OpenROAD,
KLayout and Python 3 with pytest. build/ should be a link to a folder outside
the checkout.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, testbench with coverage and mutants through sign-off, flow through global placement, scan shift, equivalence, early sign-off, floorplan and four-state reset checks |
| `make place`, `make gds` | synthesis through detailed placement, or through routing and GDS, into build/rfe/ |
| `make signoff` | everything to GDS, the whole sign-off and the project's own checks on the final layout |
| `make tb-verilator`, `make tb-sim` | every testbench run in two or four states |
| `signoff run signoff/rfe.toml` | the whole sign-off |

## Documents

- doc/specification.rst: the specification, with floorplan and clocking
- doc/interface.rst: ports, registers, handshakes and colliding requests
- doc/design_review.rst: review findings and what covers each
- doc/verification.rst: the testbench, its runs and the scan shift check
- runs/: run table and records
- tools/README.rst: which tool runs each step, with versions
