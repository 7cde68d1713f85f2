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

![Routed node, M5 to M7: PRJ, FAC and SMP along the north edge, COV0 and COV1 on the east edge](runs/routed.png)

The routed database of the second full pass, RTL of commit 49e81ec (`runs/second-pass.rst`).

The design is **not signed off**. The whole sign-off run on the routed GDS of
the second pass, in both modes at every corner, passes every check but two:
`slack` (setup -20.9 ps at SS into the covariance SRAMs, hold on `chain_in`,
small hold misses after routing, and the shift-mode hold of `chain_out`, whose
limit misstates the requirement) and `clocks` (port skew of 103 ps). Each miss
stands in `signoff/pending` with its figure and cause. Only SIGNOFF PASS is
signed off.

**RTL freeze.** The RTL is frozen at commit 49e81ec. After it, an RTL change
needs a reason from a report, a review or a failing test.

## Targets and results

Figures name their run; the commit is that of the RTL. "Second pass" is the
whole sign-off run on the layout that `make finish` builds from the committed
flow (`runs/second-pass.rst`), with its figures in `runs/signoff.csv`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, setup WNS | 0 ps at 1.0 GHz, 5% OCV, 30 ps uncertainty | -20.9 ps (84 endpoints, covariance sums into COV0 and COV1) | second pass, sign-off `slack`, 49e81ec |
| Hold at SS, TT and FF | 0 ps, 8 ps uncertainty | `chain_in`: -80.2 ps at SS, -71.0 at TT, -42.8 at FF; elsewhere at most -29.4 ps at FF | second pass, sign-off `slack`, 49e81ec |
| Hold in shift | 0 ps | -29.4 ps at FF; `chain_out` outputs -117.1 ps against the mean (limit questioned in `signoff/pending`) | second pass, sign-off `slack`, 49e81ec |
| Port registers to the mean clock arrival | 50 ps | 103.0 ps at SS (60 of 566) | second pass, sign-off `clocks`, 49e81ec |
| Clock slew | 60 ps at TT | passes | second pass, sign-off `clocks`, 49e81ec |
| Throughput | at most 10.9 cycles per element | 8.000 (workload run) | second pass, sign-off `bench`, 49e81ec |
| Chain and broadcast latency | 4 and 3 cycles | 4 and 3 in every bench run | second pass, sign-off `bench`, 49e81ec |
| Placed cells | about 50,000 | 65,804 placed; 81,997 logic cells routed, with clock and hold buffers | `runs/second-pass.rst`, `checks/slvt_share.py`, 49e81ec |
| Outline | 1.2:1, 54% starting utilization | 193.1 x 160.9 um core (1.200), 54.4% at global placement | second pass, floorplan and global placement, 49e81ec |
| Routed utilization | | 62.4% of the core | `checks/utilization.py` on the final database, 49e81ec |
| SLVT share | at most 32% of cells | 7.5% (LVT 17.5%, RVT 75.0%) | `checks/slvt_share.py` on the final database, 49e81ec |
| Static IR drop | at most 3% per rail | passes, with 3 mW a SRAM | second pass, sign-off `ir`, 49e81ec |
| Idle power | at most 15% of full load | 10.5% (1.95 of 18.49 mW) | `make power-ratios` on the final database, TT, extracted wires, 49e81ec |
| Partial-load power | at most 45% of full load | 34.1% (6.31 mW) | as above |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20; the six survivors fail the project's gate monitor | second pass, sign-off `mutants`; `runs/mutants.rst`, 49e81ec |
| Coverage | 90% of lines and branches | passes | second pass, sign-off `coverage`, 49e81ec |
| DRC, LVS, routing | no marker beyond a stock block's | pass | second pass, sign-off `drc`, `lvs`, `routing`, 49e81ec |
| Scan | every chain flushes | 9 chains pass on the final netlist | `checks/scan_shift/run.sh`, 49e81ec |
| Four-state reset | no unknown control output | passes | `checks/four_state/run.sh`, 49e81ec |
| Block sign-off | SIGNOFF PASS | not reached: `slack` and `clocks` open | second pass, 49e81ec |

The power figures rest on typical-only SRAM views and are estimates for the
macros; the ratios count standard cells only.

The runs are listed in `runs/runs.rst`. The FOLD trial (`runs/fold-trial.rst`)
kept FOLD = 8, the smallest netlist of the four values allowed.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface (`interface.rst`), design review, integration notes |
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `model/` | bit-exact Python reference model and the generator of the bench cases |
| `tb/` | self-checking testbench, the clock-gate monitor bound into it by the local and CI runs, and simulation models of the SRAM macros and the clock gate |
| `tests/cases/` | generated bench cases (committed with their generator) and bad inputs of the project's checks |
| `constraints/` | SDC for the modes `func` and `shift`, and the `chain_in` minimum delays of `func` in a file of their own |
| `flow/` | OpenROAD Tcl stages and Python-on-OpenDB scripts: synthesis, floorplan, pins, power grid, scan, placement, clock tree, routing, ECO, finish, views, layout picture |
| `checks/` | the project's own checks: four-state reset, scan shift, power reports and ratios, SLVT share, utilization, `chain_in` window, views read-back, chain hop on the views |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `runs/` | run table, run records and the layout picture |

## Tools

The project needs the machine's `signoff` command (the project's sign-off), and
OpenROAD, OpenSTA (`sta`), Yosys with `read_slang`, Verilator, Icarus
Verilog 13, KLayout and Python 3, with the ASAP7 platform of OpenROAD-flow-scripts read in place from
`$FLOW_HOME/platforms/asap7`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the CI checks (the test command): model self-checks, case regeneration check, `signoff run --only lock,design,bench,coverage,mutants`, the bench with the clock-gate monitor, four-state reset, flow through global placement with its checks, `signoff run --early`, the floorplan check and the power checks on their bad inputs |
| `make place`, `make cts`, `make global-route`, `make route`, `make eco`, `make finish` | the flow up to each stage; each stage saves a database under `build/irc_node/` and is redone only when its inputs' content changes. `make finish` reads the ECO stage's database |
| `make signoff` | the whole flow and the views, then `signoff run signoff/irc_node.toml` and every project check below; each check runs even when an earlier one fails |
| `make views` | hand-off views: GDS, LEF abstract, netlist, the SDC of each mode, and Liberty and SPEF for SS, TT and FF, one corner a session |
| `make check-views`, `make check-views-bad` | the views read back against the RTL ports, pin sides and layers, the routed outline and the routed timing at each corner (within 3 ps); the bad target shows the check failing on an abstract with two pins swapped |
| `make check-hop`, `make check-hop-bad` | two nodes joined by their chain, broadcast and ring ports, timed on the views with 25 ps of skew between their `clk` pins either way: setup at SS, hold at SS, TT and FF; the bad target shows it failing at 150 ps |
| `make chain-window`, `make chain-window-bad` | the `chain_in` window at SS, TT and FF on the final database: the leads derived from the built tree against the constraints', and setup and hold; the bad target shows it failing on leads kinder than the derived ones |
| `make power-ratios`, `make power-ratios-bad` | the three power workloads on the final netlist, their reports at TT and the two ratios, then full load at SS with 3 mW a SRAM; `POWER_EXCERPTS=runs/power` rewrites the committed excerpts |
| `make picture` | the layout picture `runs/routed.png` from the final database |
| `tb/run_local.sh [run]` | the bench runs locally with Verilator |
| `python3 model/generate_cases.py` | regenerates the bench cases from the model |

The design has one level, so flat timing across a hierarchy does not apply.
