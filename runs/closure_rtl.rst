Netlist against the RTL (rtl check)
===================================

Sign-off's ``rtl`` check pairs the final netlist's flops with the registers of its own reading of the RTL, by name,
and proves each next state. In run release-3 it failed on every array of the design.

.. code-block:: text

   differs outputs fab_req_error
   differs registers u_lookup.u_window.entry_write[0]
   only in the final netlist: u_meb.entry_granted[10]
   only in the RTL: u_meb.request_data[1][86]
   1,485 unmatched registers, 1,541 "only in" rows, 43 differing registers, 1,210 undecided

Cause
-----

Synthesis read the RTL with ``read_slang --no-implicit-memories``, which turns every unpacked array into one flat
vector with element 0 at the top bit. ``splitnets`` and ``rename -wire`` then named the flops after the bits of that
vector. Sign-off's reading infers memories and maps them at once (``memory_collect; memory_map``), so its registers
are named by element and bit (``u_meb.entry_granted[5][0]``). For a one-bit array the names were the same but
crossed: the flop called ``entry_write[0]`` held element 7. Every register that reads such an array through a mux
then differed too, and so did ``fab_req_error``, which is ``request_error[request_out]``. Wider arrays got flat
names that matched nothing, and every register, output and SRAM input behind them was left without a partner.

A six-line module shows the order. With the flat reading, ``q0`` comes from the flop named ``bits[3]``:

.. code-block:: systemverilog

   module order (input logic clk, input logic [1:0] sel, input logic d, output logic q0, output logic [3:0] q);
     logic bits [4];
     always_ff @(posedge clk) bits[sel] <= d;
     assign q0 = bits[0];
     assign q = {bits[3], bits[2], bits[1], bits[0]};
   endmodule

.. code-block:: text

   --no-implicit-memories:          assign q0 = \bits[3] ;
   memory_collect and memory_map:   assign q0 = \bits[0] ;

Nothing in the logic was wrong. A directed and random Icarus run of the request window's RTL against its own
gate netlist from the old front end compared 3,703,903 output bits over 20,024 cycles with no mismatch, including
117 cycles in which a core request and a preload were written together. The same bench failed a copy of that
netlist in which one flop never loads (1,242 mismatches). The other suspects were ruled out the same way: the
request window's two writes never meet one element, because the preload slot is the tail plus one whenever both
are written, and the response queue's entries 5 to 7 behind its 3-bit pointers read 0 in both readings.

Fix
---

flow/synth.tcl maps the arrays to flops right after reading, as sign-off's reading does. Two shorter changes were
tried first. Dropping the flag alone let synth's memory passes merge ``u_meb.entry_wstrb`` into two 64-bit words
(96 bits misnamed). Adding ``memory -nomap -nowiden`` kept the words but let ``opt_mem`` drop the constant bits
[3:0] of ``u_meb.request_addr`` and renumber the rest, so 56 registers and 28 ``fab_req_addr`` outputs differed.

.. list-table::
   :header-rows: 1

   * - rtl check item
     - release-3 (routed)
     - memory -nomap -nowiden (floorplan)
     - memory_collect, memory_map (floorplan)
   * - outputs
     - 163 of 442 differ
     - 28 of 442 differ
     - 442 proved
   * - registers
     - 1,528 differ, 1,210 undecided
     - 62 of 7,276 differ
     - 7,279 proved
   * - SRAM inputs
     - 82 differ, 2 undecided
     - 12 differ
     - 409 proved
   * - verdict
     - FAIL
     - FAIL
     - PASS (204 s)

The two right-hand columns ran ``signoff run --only rtl`` on the floorplan database of each netlist, through a
scratch configuration that differs from signoff/magpie_l2.toml only in its database and netlist paths. Synthesis
gives 52,520 cells against 52,176 and 390,273 um2 against 390,477 um2. The routed result is in the release run's
record.

Open
----

The synthesis log now holds 399 warnings from ``check`` about undriven read-mux wires of the response queue
(entries 5 to 7 of its 5-entry FIFO), which ``setundef -zero`` ties low as before. The final ``check -assert
-mapped`` reports no problem.
