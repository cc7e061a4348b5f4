# Markdorf-RFE

Markdorf-RFE is the multi-read erasure-fusion retry engine of an enterprise
tape drive controller. When a sub data set fails, the drive reads it again up
to four times. The engine places each read by its sync anchors, fuses the reads
symbol by symbol into one array with erasure flags, and corrects the array in
place with an iterated C1/C2 Reed-Solomon product-code decoder. It is one flat
block, `rfe`, in IHP SG13G2 at 120 MHz, with twelve single-port SRAMs.

![routed layout](doc/layout.png)

**Status: not signed off.** The block is routed to GDS and the whole sign-off
run passes timing in both modes at every corner, LVS, routing, power and IR
drop, but some checks are still open (`signoff/pending` and the list below).
The ECO revision has not been started.

## Targets and results

Figures are from the whole sign-off run of runs/008 on the layout of runs/007,
unless the row names another run.

| target | requirement | result |
|---|---|---|
| core clock | 120 MHz, setup and hold at slow, typical and fast | setup +0.095 ns (slow), hold +0.004 ns (fast), both modes |
| port budgets | `rc_*`, `cd_*` 3.3 ns, `reg_*` 9 ns, `scan_*` 10 ns | met (slack and sdc checks pass) |
| insertion delay | at most 3.0 ns | 1.58 ns mean arrival, slow corner |
| clock skew | at most 0.7 ns | 0.30 ns |
| static IR drop | at most 3% per rail | 0.057% |
| utilization | 54% | 55.0% |
| size | about 31,000 cells | 75,235 synthesized cells (open, runs/lanes.rst) |
| fusion cycles at 8 lanes | at most 512 | 512 (bench `workload`) |
| iteration cycles at 8 lanes | at most 1,100 plus 2 per corrected word | 1,035 on the workload; every set of every run within the limit (the bench checks each) |
| coverage | 90% of lines and branches | 99.3% of lines, 98.0% of branches |
| DRC, LVS | clean | LVS clean, DRC 5 markers of NW.b1 (open) |
| power | | 57.7 mW on the workload |

Open items:

- DRC: five NW.b1 markers along the pin edges of the SRAMs placed R0 (runs/008).
- Electrical: no buffer between the 115 outputs and their registers (runs/008).
- Mutants: the bench fails on the RTL as Yosys reads it, with no mutant on,
  although it passes on the RTL, the synthesized and the final netlists.
- Size: the decoders alone are about 53,000 cells, against a block estimate of
  31,000.
- Not yet done: RTL freeze, `make signoff` from a clean checkout, the timing of
  the east pin plan at the final budgets, and the ECO.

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
| `make tb-verilator`, `make tb-sim` | every testbench run in two or four states |
| `signoff run signoff/rfe.toml` | the whole sign-off |

## Documents

- doc/specification.rst: the specification, with floorplan and clocking
- doc/interface.rst: ports, registers, handshakes and colliding requests
- doc/design_review.rst: review findings and what covers each
- doc/verification.rst: the testbench, its runs and the scan shift check
- runs/: run table and records
- tools/README.rst: which tool runs each step, with versions
