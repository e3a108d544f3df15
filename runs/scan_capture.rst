Unknown captures in the scan simulation, K1 and K2
==================================================

The scan shift simulation of the release layout (W10 on F6, build/final)
shifts random data through the eight chains, captures once and unloads. Its
log ends with::

   capture: 6252 registers unloaded, 640 took an unknown input
   SCAN PASS

The testbench compares every unloaded bit with the value that the register's
data input held before its capture edge, so an unknown capture passes as long
as the unload shows the same unknown. Runs K1 and K2 name the 640 registers
and show how a test program can give them a defined value.

Both runs read the routed netlist build/final/ocala_fpr.v with the kit's cell
and memory models and no delays, as ``make scan-sim`` does, from the working
tree at 5e97b9a, on 4 threads. The chain table was written again by
scripts/scan_chains.tcl as ``make scan-chains`` runs it, and it equals
build/checks/final/scan/chains.svh of W10 byte for byte. The testbench was
changed only in copies outside the repository:

- K1: tests/scan/scan_tb.sv with one added display that prints the chain and
  position of every unknown capture.
- K2: the K1 copy, which starts in functional mode with ``test_mode`` and
  ``scan_en`` low and ``clk`` running at 120 MHz, releases ``rst_n``, writes
  ``CONTROL`` = 0x0002 over SPI, waits 6,000 core cycles, reads ``STATUS``
  and ``BIST_FAIL``, stops ``clk`` low, and only then raises ``test_mode``
  and ``scan_en`` and runs the unchanged shift, capture and unload. It also
  prints every captured and unloaded bit.

Each copy was run with the simulator command of the scan-sim target
(``make -n scan-sim`` prints it), the copy in place of tests/scan/scan_tb.sv.

Registers
---------

The 640 are exactly the read capture registers of the twelve SRAM wrappers,
every bit of each, and no other register:

.. list-table:: Unknown captures, K1
   :header-rows: 1

   * - registers
     - scan group
     - count
     - chains
   * - ``u_core.ring_a0.rdata[63:0]`` to ``u_core.ring_a3.rdata[63:0]``
     - 1
     - 256
     - 4, 5, 7
   * - ``u_core.ring_b0.rdata[63:0]`` to ``u_core.ring_b3.rdata[63:0]``
     - 1
     - 256
     - 0, 2, 3
   * - ``u_core.state_a_lo.rdata[31:0]``, ``u_core.state_a_hi.rdata[31:0]``
     - 0
     - 64
     - 6, 7
   * - ``u_core.state_b_lo.rdata[31:0]``, ``u_core.state_b_hi.rdata[31:0]``
     - 0
     - 64
     - 0
   * - total
     -
     - 640
     - all but chain 1

.. list-table:: Unknown captures by chain, K1
   :header-rows: 1

   * - chain
     - count
     - registers
   * - 0
     - 192
     - ring_b0 64, ring_b1 64, state_b_lo 32, state_b_hi 32
   * - 1
     - 0
     -
   * - 2
     - 12
     - ring_b2 4, ring_b3 8
   * - 3
     - 116
     - ring_b2 60, ring_b3 56
   * - 4
     - 117
     - ring_a2 59, ring_a3 58
   * - 5
     - 11
     - ring_a2 5, ring_a3 6
   * - 6
     - 8
     - state_a_lo 2, state_a_hi 6
   * - 7
     - 184
     - ring_a0 64, ring_a1 64, state_a_lo 30, state_a_hi 26

The positions within each chain are scattered, since the chains are stitched
by location. The first lines of K1's list are::

   unknown chain 0 position 782
   unknown chain 0 position 781
   unknown chain 0 position 780

which are ``u_core.state_b_hi.rdata[31]`` to ``rdata[29]``, the last three
registers before ``res_d[0]``.

Cause
-----

Each read capture register takes its macro's output on every clock edge, with
no enable and no reset (``rdata <= dout``). In test mode the wrappers hold
every memory enable and the BIST enable low (``men = en & ~test_mode``), so no
access refreshes the output, and the macro keeps whatever its output held when
test mode was entered. The testbench holds ``test_mode`` high from power-up,
and the kit's model sets its output only on a read, so the output is unknown.
On silicon it is the data of the last read before test mode, or an undefined
state after power-up.

Every other register is loaded by the shift, so no other source of unknowns
exists. The registers that read ``rdata`` (the wrapper's BIST compare, the
censor for the state words, the ring slices for the ring words) lie in the
same scan group as the capture registers and take the same capture pulse, so
with one capture pulse the unknowns go no further.

BIST before test mode
---------------------

March C- ends with ``up(r0)``, so after a passing BIST run every macro's
output holds 0, and test mode keeps it there. K2 confirms it:

.. list-table::
   :header-rows: 1

   * - run
     - before test mode
     - unknown captures
     - the 640 read capture registers
     - verdict
   * - K1
     - nothing, ``test_mode`` high from power-up
     - 640
     - unknown
     - SCAN PASS
   * - K2
     - BIST through SPI, ``STATUS`` 0x0010, ``BIST_FAIL`` 0x0000
     - 0
     - all capture 0 and unload 0
     - SCAN PASS

The tester must mask these 640 bits on the unload after every capture. A
program that runs BIST in functional mode first, stops ``clk`` before
``test_mode`` rises and keeps ``test_mode`` high from then on may instead
expect 0 in them. That rests on the macro holding its output over clock edges
with its enable low, which is the kit model's behaviour and what the wrappers
already assume.

Run times
---------

The chain table took 2.2 s, K1 13.4 s and K2 36.1 s, each with its compile.
K2 gives the BIST run 6,000 core cycles, of which the engine needs about
5,200.

Not checked
-----------

- The ECO layout of release 1.1. scripts/scan_chains.tcl stops on it with
  ``chain 5 register 87 has no clock root``: the phase register sits at
  position 87 of chain 5, in front of the divider, and flow/clock_groups.tcl
  does not follow its clock through ``u_res_phase_mux``. Every later register
  of chain 5 moves one position on, the 11 read capture registers of chain 5
  among them. No scan simulation ran there.
- A pattern with two capture pulses, which would carry the unknowns into the
  registers that read ``rdata``.
- K2 with a failing memory, with delays, or with the sensor port active
  between the end of BIST and test mode. A pixel that issues in that time
  reads the memories again and leaves other data on their outputs.
- Only seed 1. The random shift data does not reach the read capture
  registers' inputs.
