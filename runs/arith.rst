Arithmetic unit proofs
======================

The multipliers and wide adders of the design are the hand-written units
``booth_rows``, ``carry_save_tree``, ``carry_save_reduce``, ``square_sum`` and
``prefix_adder``. ``make arith`` checks each of them, at every parameter set
that the design uses, against the arithmetic it stands for. Every check is
complete over the unit's inputs, either as a formal proof or as an
exhaustive simulation. The figures below come from these two runs::

    make arith THREADS=4        (tb/arith/run.sh, results in build/arith)
    make arith-bad THREADS=4    (tb/arith/run.sh bad, results in build/arith/bad)

The tools were Yosys 0.69 with its built-in slang front end, the ABC that
comes with it (``yosys-abc``) and Verilator 5.046.

Definitions
-----------

All operands and results are taken modulo 2^WIDTH of the unit (2^SUM_WIDTH
for ``square_sum``), and signed operands are sign-extended to that width.

=====================  ==========================================================================
Unit                   Definition checked
=====================  ==========================================================================
``booth_rows``         sum of ``rows`` + ``last_correction`` x 2^(2 (DIGITS-1) + LAST_CARRY) equals
                       ``multiplier`` x ``multiplicand``, negated when ``negate`` is 1, both signed
``carry_save_tree``    ``total`` equals the sum of ``rows``
``carry_save_reduce``  ``sum`` + ``carry`` equals the sum of ``rows``
``square_sum``         ``sum`` + ``carry`` equals OFFSET - a x a - b x b, with a and b signed and
                       both copies of each value equal
``prefix_adder``       ``sum`` equals ``a`` + ``b`` + ``carry_in``, and ``carry`` equals
                       ``a ^ b ^ sum``, so bit k of ``carry`` is the carry into bit k
=====================  ==========================================================================

The last Booth correction is added by the caller, one column up when
LAST_CARRY is set, as the unit's own comment states. The check adds it at
that column.

Method
------

``tb/arith/instances.py`` elaborates ``merlot_dce`` with its hierarchy kept
(Yosys ``read_slang --keep-hierarchy``, with empty boxes for the clock-gate
cell and the SRAM macro) and lists every cell of the five units. The
parameters of each cell are taken from the port widths of its elaborated
module and from the literal overrides in its source, and the two must agree.
The tie of ``negate`` is read from the elaborated connection. The script
fails when a cell has no instance in the sources, when a written instance is
not in the elaborated design, or when a parameter that the port widths do
not show (LAST_CARRY, OFFSET) is not a literal. The 85 cells fall into 15
parameter sets, and each set is checked once.

The units with a product are simulated exhaustively, since SAT-based
equivalence checking does not scale to multipliers. The Verilator model of ``tb/arith/<unit>_check.sv`` is
driven over every input combination by ``tb/arith/<unit>.cpp``, and the
check compares the unit with the ``*`` and ``+`` of SystemVerilog. A
tied ``negate`` is held at its value. A free one would be swept as well.
``square_sum`` is driven with equal copies of each value.

The adders are proved. Yosys builds a combinational miter from the check
module, with one assertion, and ABC's ``&cec -m`` proves it. A result other
than "Networks are equivalent" fails the check, so an undecided proof or a
time-out (300 s for each tool) never passes. For ``prefix_adder`` the
assertion is the definition itself.

A direct proof of ``total`` against the sum of 13 rows did not end within
300 s with ``&cec``, ``iprove`` or ``dprove``, nor within 120 s with Yosys
``sat``, because a carry-save tree shares no internal points with a chain of
adders. ABC's arithmetic checker ``&acec`` reported a counterexample for the
same pair that the unit does not reproduce in simulation, so it is not used.
The trees are therefore proved level by level. The check module reads the
unit's ``stage`` array and asserts ``steps_ok``:

* ``stage[0]`` equals ``rows``,
* for every level, the sum of the rows entering it equals the sum of the
  rows leaving it, both formed group by group (a + b + c of each group
  against its sum and carry rows, then the rows passed on), and
* ``total`` (``sum`` + ``carry`` for ``carry_save_reduce``) equals the sum
  of the rows left after the last level.

Each level's two sums are sums of exactly the live rows on either side of
it. The chain from ``rows`` to ``total`` then rests only on addition modulo
2^WIDTH being associative and commutative. That step is argued here and is
not part of the proof.

Results
-------

Times are wall-clock seconds of each check within the run of 36 s at
THREADS=4. The machine was shared with other jobs, and the times vary by a
few seconds between runs. An exhaustive check's time includes 8 to 10 s for
building its model. Run alone, a built Booth model sweeps 2^24 combinations
in 1.4 s and 2^27 in 11 s.

=====================  ========================================  ==========================================  =============================  ======  ======
Unit                   Parameters                                Instances                                   Method                         Result  Time
=====================  ========================================  ==========================================  =============================  ======  ======
``booth_rows``         DIGITS 5, MULTIPLICAND_WIDTH 14,          ``u_mac.u_rows_ii``, ``u_rows_iq``,         exhaustive, 2^24 combinations  PASS    10.6
                       WIDTH 25, LAST_CARRY 0, negate 0          each tile (12)
``booth_rows``         same, LAST_CARRY 1, negate 1              ``u_mac.u_rows_qq``, each tile (6)          exhaustive, 2^24 combinations  PASS    11.0
``booth_rows``         same, LAST_CARRY 1, negate 0              ``u_mac.u_rows_qi``, each tile (6)          exhaustive, 2^24 combinations  PASS    10.9
``booth_rows``         DIGITS 6, MULTIPLICAND_WIDTH 10,          ``u_update.u_rows_ii``, ``u_rows_qi``,      exhaustive, 2^22 combinations  PASS    10.9
                       WIDTH 23, LAST_CARRY 0, negate 0          each tile (12)
``booth_rows``         same, LAST_CARRY 1, negate 0              ``u_update.u_rows_qq``, each tile (6)       exhaustive, 2^22 combinations  PASS    9.8
``booth_rows``         same, LAST_CARRY 1, negate 1              ``u_update.u_rows_iq``, each tile (6)       exhaustive, 2^22 combinations  PASS    10.0
``booth_rows``         DIGITS 6, MULTIPLICAND_WIDTH 15,          ``u_error.u_scale_i``, ``u_scale_q``        exhaustive, 2^27 combinations  PASS    21.8
                       WIDTH 27, LAST_CARRY 0, negate 0
``square_sum``         WIDTH 12, SUM_WIDTH 25, OFFSET 1023       ``u_error.u_modulus``                       exhaustive, 2^24 combinations  PASS    17.1
``carry_save_tree``    ROWS 13, WIDTH 25                         ``u_mac.u_tree_i``, ``u_tree_q``,           formal, ABC ``&cec`` by level  PASS    1.9
                                                                 each tile (12)
``carry_save_tree``    ROWS 13, WIDTH 23                         ``u_update.u_tree_i``, ``u_tree_q``,        formal, ABC ``&cec`` by level  PASS    1.4
                                                                 each tile (12)
``carry_save_tree``    ROWS 6, WIDTH 27                          ``u_error.u_error_tree_i``, ``_q``          formal, ABC ``&cec`` by level  PASS    1.0
``carry_save_tree``    ROWS 3, WIDTH 14                          ``u_error.u_difference_i``, ``_q``          formal, ABC ``&cec`` by level  PASS    0.2
``carry_save_reduce``  ROWS 13, WIDTH 25                         ``u_error.u_modulus.u_tree``                formal, ABC ``&cec`` by level  PASS    1.6
``prefix_adder``       WIDTH 15                                  ``u_combiner.u_adder_i``, ``u_adder_q``     formal, ABC ``&cec``           PASS    0.2
``prefix_adder``       WIDTH 14                                  ``u_error.u_modulus_adder``,                formal, ABC ``&cec``           PASS    0.2
                                                                 ``u_radius_adder_i``, ``u_radius_adder_q``
=====================  ========================================  ==========================================  =============================  ======  ======

The radius adders tie ``carry_in`` and the top two bits of ``a`` to zero.
They are covered by the proof over all inputs. The ``square_sum`` run also
requires that bits 6 to 0 of its carry row stay zero over the whole input
space, which the error unit relies on when it forms the carry into bit 10
from bits 9 to 7 alone. Asked for bits 7 to 0 instead, the same model stops
with "carry row bit 7 is set, the caller needs bits below 8 clear".

Failure demonstration
---------------------

``make arith-bad`` copies each unit into ``build/arith/bad/altered`` with
one bit inverted and runs every check against the copy of its own unit. It
passes only if every check reports a counterexample (a mismatch in
simulation, "NOT EQUIVALENT" from ABC), so that a check which merely fails
to build does not count. It also adds a module with an unused
``prefix_adder`` instance to a copy of the sources and requires the instance
list to reject it.

=====================  ===================================================  =====================================
Unit                   Altered bit                                          Found
=====================  ===================================================  =====================================
``booth_rows``         row 1, column 3, when the multiplicand is all ones   every set, 1024 of 2^24 or 4096 of
                                                                            2^22 and 2^27 combinations
``square_sum``         the first value's diagonal term of column 0, when    4096 of 2^24 combinations
                       that value is all ones
``carry_save_tree``    bit 0 of the first group's sum row at level 0        every set, ABC counterexample
``carry_save_reduce``  bit 0 of the first group's sum row at level 0        ABC counterexample
``prefix_adder``       the generate node of position 1 at level 0           both sets, ABC counterexample
=====================  ===================================================  =====================================

The run took 35 s and ended with ``ARITH-BAD PASS``, and the unused
instance was rejected.

Not covered
-----------

* The wiring around the units is covered by the full-design testbench only.
  This includes the assembly of the rows and their rounding and constant
  rows in ``tap_mac`` and ``tap_update``, the first level of full adders,
  the held constant bits and the decision rows of ``error_unit``, the carry
  into bit 10 of the squares, the combiner's chain of full adders with its
  rounding carry and saturation, and the equal copies that the combiner
  gives ``square_sum``.
* The chaining of the tree proofs rests on the argument given under
  Method.
* The checks are made on the RTL. The synthesized netlist is not compared
  with it here.
