# Ustaritz-TCC

Ustaritz-TCC is the CXL 3 tag and credit conservation checker of an x16 protocol analyzer ASIC. It watches both directions of one link as the capture PCS delivers them, checks that every tag in four tag spaces (M2S Tag, BITag, D2H CQID, H2D UQID) is allocated once and released once, and that no credit channel goes below zero or above its grant. It reports what it finds as time-stamped records on an event stream and as a trigger vector. It is built in ASAP7 at 1.125 GHz from one ingest partition, four copies of one tracker slice partition and a top level with the credit ledger, event merge and buffer, trigger vector and AXI4-Lite registers.

![Placed top level](runs/tcc_top_place.png)

The design is not signed off. Every level has been taken through detailed placement at the SS corner with ideal clocks, and no level has been routed. The figures below say where it stands. Every timing figure rests on typical-only SRAM views and placement parasitics, so all are estimates.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, placed setup WNS at SS, slice | 888.8 ps period, WNS within about 44 ps at placement | -14.2 ps (TNS -0.18 ns) | slice placement, 6c702b2 |
| Clock, placed setup WNS at SS, ingest | as above | -3.6 ps (TNS -0.004 ns) | ingest placement, d75478f |
| Clock, placed setup WNS at SS, top | as above | -17.4 ps (TNS -0.03 ns) | top placement, a92a7b3 with the slice views of 6c702b2 |
| Half-flits accepted per direction per cycle | at least 1.0 | 1.0 | bench `test=workload`, a128325 |
| Messages lost, uniform workload and one-slice burst | 0 | 0 | bench `test=workload` and `test=burst`, a128325 |
| Trigger latency | at most 17 cycles | 16 cycles | bench `test=latency`, a128325 |
| Broadcast skew between slices | 0 cycles | 0 cycles | bench `test=latency`, a128325 |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | slice 27 of 30 and 20 of 20, top 28 of 30 and 20 of 20, ingest passes | `signoff --only bench,mutants`, RTL of e7bc167 with the bench of a128325 |
| Die aspect ratio | 1.6:1, long edges north and south | 425.520 x 265.950 um, 1.6000:1 | top floorplan, a92a7b3 |
| Slice utilization | 54% | 54% | slice placement, 6c702b2 |
| Ingest utilization | 52% | 52% | ingest placement, d75478f |
| SLVT share | at most 25% of cells | slice 0.02%, ingest 0% | placements above |
| Cells per slice | about 23,000, `BANKS` 6 to 8 | 46,293 placed at `BANKS` = 6 | slice placement, 6c702b2 |
| Static IR drop, flat timing with parasitics, hold after the clock tree, DRC, LVS | see the specification | not run | |

The slice holds twice the estimated cells, mostly in its intake queue. `BANKS` is 6, the smallest accepted count.

## What is closed and what is open

Closed: the specification and the review table, the two Murphi models (`make model`, both pass in under two minutes each), the RTL of every level at full size, the testbench with all eight runs passing and its mutant bars met, the constraints of both modes, and every level through detailed placement with scan flops and clock gates in and placed WNS within 44 ps at SS. The figures above come from the commits named in each row, and the run table in `runs/runs.rst` keeps every run with its record.

Open, and listed in `signoff/pending` where they are the project's own checks:

- No level has a clock tree or routing, so hold, flat timing with parasitics at both corners, IR drop, DRC and LVS have not been run, and `signoff run` has only been run with `--only` and `--early`.
- The top's worst path (-17.4 ps) is the merge's source select, which is the next RTL change.
- The placer's routability estimate overflows 56% of the top's tiles, most of them over the partitions, and global routing of the top has not been run to judge it.
- The scan shift simulation and the four-state reset simulation are not written yet.
- Surviving mutants: at the top, two sit in BITag entry states that no input can reach. In the slice, one holds a bank's read enable high, which by reading the RTL changes no output. One changes the timeout compare that applies only after the coarse time has wrapped, which the bench's runs are too short to reach. One changes when an intake-drop record takes its turn at the slice output, and no test catches it yet.
- The slice's intake was rebuilt after the design review and has not been reviewed again.

## What you need

- `signoff`, the machine's sign-off command, which judges every level (`signoff help`). Only its SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator 5 and KLayout's Python module (`$PYTHON_EXE`) for the layout pictures.
- rumur (Debian package) for `make model`.

## Using it

| Command | What it does |
|---|---|
| `make test` | What CI runs: the testbench, design and lock checks of every level, the slice through global placement with its constraint and layout checks, `signoff run --early` on every level, and the floorplan and scan check with its negative test |
| `make tcc_slice-place`, `make tcc_ingest-place` | A partition from synthesis through detailed placement |
| `make top-place` | The top level with the partitions as placed views |
| `make check-floorplan` | The floorplan and scan check of the placed levels |
| `make model` | The Murphi models of the messages and of the slice pipeline (about four minutes) |
| `make test-banks` | The slice's bank-count test at 6, 7 and 8 banks |
| `make bank-sizing` | Synthesis of the slice at 6, 7 and 8 banks, with the cell count of each |
| `make pictures` | The layout pictures of the placed levels, into `runs/` |

Build results go to `build/`, which you can point at another disk by a link. A stage reruns when the content of its inputs changes.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | The plan (`plan.rst`), the interface specification (`interface.rst`), the review table (`design_review.rst`) and the models (`models.rst`) |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | The self-checking testbench, its reference model and the macro models |
| `model/` | Murphi models |
| `constraints/` | One SDC per level and mode |
| `flow/` | ORFS configuration and Tcl hooks per level |
| `signoff/`, `designs/` | Sign-off configuration, the specification's limits, pending items and design descriptions |
| `scripts/` | CI steps, the floorplan and scan check, the layout picture |
| `runs/` | The run table, run records, pictures and report excerpts |
