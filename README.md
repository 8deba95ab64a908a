# Ustaritz-TCC

Ustaritz-TCC is the CXL 3 tag and credit conservation checker of an x16 protocol analyzer ASIC. It watches both directions of one link as the capture PCS delivers them, checks that every tag in four tag spaces (M2S Tag, BITag, D2H CQID, H2D UQID) is allocated once and released once, and that no credit channel goes below zero or above its grant. It reports what it finds as time-stamped records on an event stream and as a trigger vector. It is built in ASAP7 at 1.125 GHz from one ingest partition, four copies of one tracker slice partition and a top level with the credit ledger, event merge and buffer, trigger vector and AXI4-Lite registers.

![Placed top level](runs/tcc_top_place.png)

The design is not signed off. Every level has been taken through detailed placement at the SS corner with ideal clocks, and no level has been routed. The figures below say where it stands. Every timing figure rests on typical-only SRAM views and placement parasitics, so all are estimates.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, placed setup WNS at SS (slice) | 888.8 ps period, WNS within about 44 ps at placement | -167.9 ps | slice placement, 659b18b |
| Clock, placed setup WNS at SS (ingest) | as above | -3.6 ps | ingest placement, d75478f |
| Clock, placed setup WNS at SS (top) | as above | +5.1 ps | top placement, a497743 |
| Half-flits accepted per direction per cycle | at least 1.0 | 1.0 | bench `test=workload`, 659b18b |
| Messages lost, uniform workload and one-slice burst | 0 | 0 | bench `test=workload`, `test=burst`, 659b18b |
| Trigger latency | at most 17 cycles | 15 cycles | bench `test=latency`, 659b18b |
| Broadcast skew between slices | 0 cycles | 0 cycles | bench `test=latency`, 659b18b |
| Die aspect ratio | 1.6:1, long edges north and south | 422.064 x 263.790 um, 1.6000:1 | top floorplan, a497743 |
| Slice utilization | 54% | 53% | slice placement, 659b18b |
| Ingest utilization | 52% | 52% | ingest placement, d75478f |
| SLVT share | at most 25% of cells | slice 0.5%, ingest 0% | placements above |
| Static IR drop, flat timing with parasitics, DRC, LVS | see the specification | not run | |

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
| `make model` | The Murphi models of the messages and of the slice pipeline (about five minutes) |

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
