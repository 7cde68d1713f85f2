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

![Routed node of the third pass before its ECO stage: PRJ, FAC and SMP along the north edge, COV0 and COV1 on the east edge, standard cells shaded by density, and the port groups on each side](runs/routed.png)

The routed database of the third full pass before its ECO stage, RTL of commit 4563157 (`runs/third-pass.rst`).

The design is **not signed off**. The latest whole sign-off run is the third
pass's, on its routed GDS taken before its ECO stage: in both modes at every
corner it passes every check but three, `slack` (setup -25.1 ps at SS in the
covariance lanes, and hold on `chain_in`), `clocks` (port skew of 64.8 ps on
four late port registers) and `record`. The targets table below gives those
figures. The fourth pass (`runs/fourth-pass.rst`) was cut off in its ECO
stage. The fifth pass (`runs/fifth-pass.rst`) rebuilt every stage to detailed
routing in a clean clone; on its extracted wires its ECO stage opened the
`chain_in` window (SS setup 11.2 ps with FF hold 4.4 ps, from 0.6 and -9.3
ps) and read setup WNS +2.9 ps, but the ECO's detailed route stopped three
times on flop pins without an access point (DRT-1231), new pins each time, and
the stage failed. A scratch run of the stage that destroyed every detailed
wire first, as the first detailed route starts, passed the iteration where
those attempts stopped and routed to 0 violations in 1 hour 9 minutes at 14
threads; the ECO stage now does the same. On that scratch database,
sign-off's timing checks alone (`--only slack,clocks`) read hold met
everywhere (worst +6.2 ps, `chain_in` included), setup -7.7 ps at SS on one
endpoint, port skew 51.0 ps (limit 50) and clock slew 67.9 ps at TT on two
pins (limit 60); the `chain_in` window check passes at TT and FF and reads
5.6 ps of SS setup against its 10 ps margin (`runs/fifth-pass.rst`). The fifth pass therefore has no GDS and no
sign-off run,
and `make signoff` and `signoff run --release` have not run this time.
`signoff/pending` lists what is open. Only SIGNOFF PASS is signed off, and
release 1.0 is not declared.

**RTL freeze.** The RTL was frozen at commit 49e81ec. Three RTL changes
followed: two in the covariance write-back for its setup miss in the second
pass (Design review, changes after freeze, C1), 7a3fc99 and 4563157, and one
that keeps each covariance lane's own `first` and `split` registers, which
synthesis had merged into one flop with 65 loads, the third pass's setup miss
(C4), f2884ee.

## Targets and results

Figures name their run; the commit is that of the RTL. "Third pass" is the
whole sign-off run on the layout that the committed flow of d535faf builds up
to detailed routing, finished without its ECO stage (`runs/third-pass.rst`).
"Second pass" is `runs/second-pass.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, setup WNS | 0 ps at 1.0 GHz, 5% OCV, 30 ps uncertainty | -25.1 ps (21 endpoints in the covariance lanes); the write-back into COV0 and COV1 (-20.9 ps in the second pass) now passes | third pass, sign-off `slack`, 4563157 |
| Hold at SS, TT and FF | 0 ps, 8 ps uncertainty | `chain_in`: -28.4 ps at SS, -64.2 at TT, -84.2 at FF; every other endpoint passes | third pass, sign-off `slack`, 4563157 |
| Hold in shift | 0 ps | passes, `chain_out` timed from the clock pin | third pass, sign-off `slack`, 4563157 |
| Port registers to the mean clock arrival | 50 ps | 64.8 ps at SS (4 of 566, late); 103.0 ps (60) in the second pass | third pass, sign-off `clocks`, 4563157 |
| `chain_in` window | hold met at SS, TT and FF, setup at SS at least 10 ps | not open: leads derived 106.4, 105.1, 107.3 ps; hold -36.2, -74.8, -96.1 ps | third pass, `checks/chain_in_window.tcl`, 4563157 |
| Throughput | at most 10.9 cycles per element | 8.000 (workload run) | third pass, sign-off `bench`, 4563157 |
| Chain and broadcast latency | 4 and 3 cycles | 4 and 3 in every bench run | third pass, sign-off `bench`, 4563157 |
| Placed cells | about 66,000 (plan revised after the second pass) | 64,976 placed; 73,250 logic cells routed, with clock and hold buffers (81,997 in the second pass) | third pass, flow reports, 4563157 |
| Outline | 1.2:1, 54% starting utilization, die at most 32,200 um2 | 193.1 x 160.9 um core (1.200), die 31,844 um2, 54.5% at global placement | third pass, floorplan and global placement, 4563157 |
| Routed utilization | | 60.4% of the core | `checks/utilization.py` on the third-pass database, 4563157 |
| SLVT share | at most 32% of cells | 9.1% of 73,250 cells | `checks/slvt_share.py` on the third-pass database, 4563157 |
| Static IR drop | at most 3% per rail | 2.02% (14.1 mV), with 3 mW a SRAM | third pass, sign-off `ir`, 4563157 |
| Idle power | at most 15% of full load | 11.5% (2.12 of 18.44 mW) | `make power-ratios` on the third-pass database, TT, extracted wires, 4563157 |
| Partial-load power | at most 45% of full load | 35.0% (6.45 mW) | as above |
| Full-load power at SS, 3 mW a SRAM | | 32.66 mW | as above, at SS |
| Mutants | 26 of 30, 14 of 20 in control | 90% of all and 90% in control; survivors listed in `runs/mutants.rst` fail the project's gate monitor | third pass, sign-off `mutants`, 4563157 |
| Coverage | 90% of lines and branches | 98.0% of lines, 97.6% of branches | third pass, sign-off `coverage`, 4563157 |
| DRC, LVS, routing | no marker beyond a stock block's | pass (0 router violations) | third pass, sign-off `drc`, `lvs`, `routing`, 4563157 |
| Scan | every chain flushes | 9 chains pass on the final netlist | `checks/scan_shift/run.sh` on the third-pass netlist, 4563157 |
| Four-state reset | no unknown control output | passes | `checks/four_state/run.sh`, 4563157 |
| CI time | about 20 minutes | 11.5 minutes (690 s) in a clean clone with an empty HOME, 9 of 9 steps passing; a 4-thread scratch timing session ran beside it for part of that time | `.ci/run` on 4b78680 |
| Full-load power | | 34.6 mW (sign-off `power`, workload run) | third pass, 4563157 |
| Block sign-off | SIGNOFF PASS | not reached: `slack` and `clocks` open; `record` fails until a pass is recorded | third pass, 4563157 |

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
| `make signoff` | the whole flow and the views, then `signoff run signoff/irc_node.toml --record` (which writes `runs/signoff.csv`) and every project check below, then the power excerpts in `runs/power` and the layout picture; each check runs even when an earlier one fails |
| `make views` | hand-off views: GDS, LEF abstract, netlist, the SDC of each mode, and Liberty and SPEF for SS, TT and FF, one corner a session |
| `make check-views`, `make check-views-bad` | the views read back against the RTL ports, pin sides and layers, the routed outline and the routed timing at each corner (within 3 ps); the bad target shows the check failing on an abstract with two pins swapped |
| `make check-hop`, `make check-hop-bad` | two nodes joined by their chain, broadcast and ring ports, timed on the views with 25 ps of skew between their `clk` pins either way: setup at SS, hold at SS, TT and FF; the bad target shows it failing at 150 ps |
| `make chain-window`, `make chain-window-bad` | the `chain_in` window at SS, TT and FF on the final database: the leads derived from the built tree against the constraints', and setup and hold; the bad target shows it failing on leads kinder than the derived ones |
| `make power-ratios`, `make power-ratios-bad` | the three power workloads on the final netlist, their reports at TT and the two ratios, then full load at SS with 3 mW a SRAM; `POWER_EXCERPTS=runs/power` rewrites the committed excerpts |
| `make picture` | the layout picture `runs/routed.png` from the final database |
| `tb/run_local.sh [run]` | the bench runs locally with Verilator |
| `python3 model/generate_cases.py` | regenerates the bench cases from the model |

The design has one level, so flat timing across a hierarchy does not apply.
