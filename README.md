# Elderberry-IRC node

`irc_node` is the interference-whitening node of a 64-antenna massive-MIMO
uplink chip: one hard macro in ASAP7, placed 64 times as four chains of sixteen.
Each node serves four antennas of one four-layer group. On reference-signal
symbols it subtracts the channel estimator's reconstruction from its stored
samples, projects the residual onto the four layers and adds it into the chain;
the tail node accumulates the 4x4 covariance of the chain sum per subband for
the root. On data symbols the node projects its samples, applies the whitening
factor broadcast by the root and adds the result into the chain. It runs at
1.0 GHz at the SS corner and takes one resource element every 8 cycles.

![Placed node: PRJ, FAC and SMP along the north edge, COV0 and COV1 on the east edge](runs/placed.png)

The placed database of commit 0e9ee74 (`runs/placement.rst`).

The design is **not signed off**. The RTL, the bit-exact model and the bench are
complete and pass, with coverage and mutants. A first full pass reached a routed
GDS with no router violation, and the whole sign-off run on it failed on setup
and hold, slew, one DRC rule and the RTL comparison of the covariance readout
(`runs/first-pass.rst`). The RTL is not frozen. Every open item stands in
`signoff/pending`.

## Targets and results

Figures name their run; the commit is that of the RTL.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, setup WNS | 0 ps at 1.0 GHz, 5% OCV, 30 ps uncertainty | -42.6 ps placed; -94.7 ps routed, at sign-off | `runs/placement.rst`, `runs/first-pass.rst`, 0e9ee74 |
| Hold at SS and FF | 0 ps, 8 ps uncertainty | -156.7 ps at SS and -83.3 ps at FF on `chain_in`, routed, at sign-off | `runs/first-pass.rst`, 0e9ee74 |
| Throughput | at most 10.9 cycles per element | 8.000 (workload run) | `runs/mutants.rst`, 0e9ee74 |
| Chain and broadcast latency | 4 and 3 cycles | 4 and 3 in every bench run | `runs/mutants.rst`, 0e9ee74 |
| Placed cells | about 50,000 | 64,955 placed, 74,449 routed | `runs/placement.rst`, `runs/first-pass.rst`, 0e9ee74 |
| Outline | 1.2:1, 54% starting utilization | 193.1 x 160.9 um core (1.200), 54.4% at global placement | CI flow through global placement, 0e9ee74 (`runs/placement.rst` ran with the earlier sizing: 195.0 x 162.5 um, 53.3%) |
| Macro area | at least 7,300 um2 | 7,325.6 um2 | `runs/placement.rst`, 0e9ee74 |
| SLVT share | at most 32% of cells | 6.7% of placed cells (LVT 22.1%, RVT 71.2%) | `checks/slvt_share.py` on the placed database, 0e9ee74 |
| Static IR drop | at most 3% per rail | 1.78% (12.4 mV), with 3 mW a SRAM | `runs/first-pass.rst`, sign-off `ir`, 0e9ee74 |
| Idle power | at most 15% of full load | 11.6%, estimate (2.00 of 17.32 mW) | `runs/power.rst`: clock-tree database of 0e9ee74, TT, placement parasitics |
| Partial-load power | at most 45% of full load | 34.9%, estimate (6.04 mW) | as above |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | `runs/mutants.rst`, 0e9ee74 |
| Coverage | 90% of lines and branches | passes | `runs/mutants.rst`, 0e9ee74 |
| DRC, LVS, routing | no marker beyond a stock block's | LVS and routing pass; DRC 53 markers of M6.W.2 | `runs/first-pass.rst`, 0e9ee74 |
| Block sign-off | SIGNOFF PASS | SIGNOFF FAIL on the first full pass; open items in `signoff/pending` | `runs/first-pass.rst`, 0e9ee74 |

The runs are listed in `runs/runs.rst`. The FOLD trial (`runs/fold-trial.rst`)
kept FOLD = 8, the smallest netlist of the four values allowed.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface (`interface.rst`), design review, integration notes |
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `model/` | bit-exact Python reference model and the generator of the bench cases |
| `tb/` | self-checking testbench and simulation models of the SRAM macros and the clock gate |
| `tests/cases/` | generated bench cases (committed with their generator) and bad inputs of the project's checks |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | OpenROAD Tcl stages and Python-on-OpenDB scripts: synthesis, floorplan, pins, power grid, scan, placement, clock tree, routing, finish |
| `checks/` | the project's own checks: four-state reset, scan shift, power ratios, SLVT share, utilization |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `runs/` | run table, run records and the layout picture |

## Tools

The project needs the machine's `signoff` command (the project's sign-off), and
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog 13, KLayout and
Python 3, with the ASAP7 platform of OpenROAD-flow-scripts read in place from
`$FLOW_HOME/platforms/asap7`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the CI checks (the test command): model self-checks, case regeneration check, `signoff run --only lock,design,bench,coverage,mutants`, four-state reset, flow through global placement with its checks, `signoff run --early`, floorplan check and its bad input |
| `make place`, `make cts`, `make route`, `make finish` | the flow up to each stage; each stage saves a database under `build/irc_node/` and is redone only when its inputs' content changes |
| `make signoff` | the whole flow and the views, then `signoff run signoff/irc_node.toml` and the project's checks (written, not yet run to its end) |
| `make views` | hand-off views: GDS, LEF abstract, Liberty, netlist, SPEF, SDC (written, not yet run) |
| `tb/run_local.sh [run]` | the bench runs locally with Verilator |
| `python3 model/generate_cases.py` | regenerates the bench cases from the model |

The design has one level, so flat timing across a hierarchy does not apply.
