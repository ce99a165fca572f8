# Release runs of release 1.1

Release 1.1 adds the per-symbol noise estimate to release 1.0 (c0ccd41).
Each `make full` below ran on a clean clone of one commit, with its build
folder empty at the start and HOME set to an empty folder, on a machine
shared with other runs.

## 1c31b5b, stopped after 45 minutes

`make full` started at 17:47 UTC. Four runs failed on one assertion
before the seeds were done, and the whole run was stopped at 18:31:

| Run | Wall time | Result |
|---|---|---|
| fourstate | 6.0 min | passed |
| errorrate | 11.6 min | passed |
| units | 12.5 min | failed, decoder-link framer testbench |
| coverage | 7.7 min | failed, short case |
| clock_cut | 9.5 min | failed, "2440 passed, 12 failed" |
| netlist-smoke, seeds, crossings | | stopped |

```
[3333] %Error: async_fifo.sv:190: Assertion failed in tb_dl_framer.dut.u_fifo: async_fifo: read side in reset without its empty flag
tb_top: FAIL tb_top.tb_top.dut.g_carrier[0].u_lanes.u_fifo.guard read accepted in reset at 2700001
```

1c31b5b took the read reset out of the FIFO's read logic on the grounds
that the empty flag is set during reset. A run that starts in reset has
no falling reset edge, so the flag stays at its initial 0 until the first
clock edge and a read was taken in reset. 213bab4 reads through a copy of
the reset that rises a cycle after it instead, which keeps the first-cycle
behaviour of release 1.0, and the short, clock_cut, stall and reset cases
passed on it before `make full` was started again.

When stopped, seeds 1 and 3 were diverging in the router (5,899 and 4,369
overused wires with 4,053 and 3,500 failing arcs at iterations 79 and
93), seed 4 had no overuse from iteration 229 with 5 failing arcs at 318,
and seed 2 was still being placed.
