r03: testbench, and the mutation check
======================================

The twelve runs of the testbench passed through the sign-off command
(``--only lock,design,bench``) at commit ``0fca79e``, in 19 s of Verilator
time together. The sustained workload printed::

    FIGURE lookup_mps 875.000
    FIGURE latency_cycles 12

The mutation check reads the RTL through its own front end, and its first
attempt stopped before drawing any mutant, because one run failed on the
unmutated design there::

    error run: with no mutant on, run test=ecc of lpm_tb does not pass on the
    RTL as Yosys reads it: ... response op 1 status 1 ... bucket 41 ...,
    expected ... bucket 245 ...

The failing command was an insert into class 3 after ``SET_LENGTH`` had set its
length to 48. The sequencer read and wrote the class length through a
part-select with a variable base (``cfg_len[class_number * LEN_BITS +:
LEN_BITS]``), and that front end hashed with another class's length. The
selection and the write now loop over the classes with constant slices
(commit ``ce1c6b6``), and the run passes in both readings.

The second attempt drew its mutants and failed the bar for all modules:

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Bar
     - Result
   * - all modules
     - 22 of 30
     - 26
     - fail
   * - control logic
     - 15 of 20
     - 14
     - pass

The survivors of the first draw were a class length bit that no run sets, a
datapath bit of one class and way that no lookup reaches, the merge ranking of
class 2 over class 0, a core reset held longer than the initialisation, a
replay through slot 0 of a node below the root, the clear of a response FIFO
pointer synchroniser, and two enables that may change power alone. The
testbench got tests for them (commit below); the design was not changed for a
mutant. The kick-out run now frees slots deep in a full 96-node tree so that
replays pass through slot 0 of nodes below the root, every way, slot and index
bit of every class is written and looked up, and one key in all four classes
under rising, equal and falling lengths makes every class win over every
other. The third attempt passed both bars:

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Bar
     - Result
   * - all modules
     - 27 of 30
     - 26
     - pass
   * - control logic
     - 18 of 20
     - 14
     - pass

The survivors left are the clear of a response FIFO pointer synchroniser
whose pointer is already zero whenever it acts, a clock-gate enable term
that only costs power, a one-cycle shift of the core-ready status inside the
30 ns the interface allows, an early release of the register-side flush
request that only moves the flush-busy status, and a decoder term that needs
three flipped bits, which the injection commands cannot plant. The test plan
gives the reasoning for each. The early release of the flush request was
later shown at the ports after all, in the ``STATUS`` read right after a
register reset, and the release 1.1 bench checks it (Test plan, section
Release 1.1: default entry parity). The 1.0 bench does not. All twelve runs take 20.8 s together.
