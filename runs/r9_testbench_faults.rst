==========================================
R9 Strengthened testbench and its findings
==========================================

After R8 the testbench gained directed cases for the six surviving mutants
of R8 and for the five cases of a second review of the plan, and a twelfth
run (``+test=tables``) that stresses the head table. Two cases failed on the
RTL of R8:

- Three-byte records back to back, each copying recent bytes, made one
  history copy verify in every group while every forced bubble was deferred
  at a record end. The copy's eight-word write ring overflowed (its assertion
  fired) and would have overwritten a word still waiting for its bank. The
  ring's hard limit now stalls the input and is never deferred (commit
  8fe3e4c, design review DR-28); the assertion no longer fires.
- Gapless 48-byte records whose groups put four distinct hashes into one head
  bank reach the output tlast beat 18 to 23 cycles after the input tlast
  beat, against 17. The bank's queue fills and stage 1 holds (DR-24). This
  stays open and stands in signoff/pending.

Survivors 9, 21, 29 and 111 of R8's draw are caught by the new cases;
survivor 4 needs six waiting words in a write ring, which no passing run
reaches, and survivor 113 (``s4_valid`` without reset) leaves an empty token
that changes no output.

R9 is ``make signoff`` from a clean checkout of commit af624f8. Layout and
timing passed: setup +0.289 ns, hold +0.122 ns, 0 DRC markers, LVS 12 of 12,
IR drop 0.12%, 106.1 mW, 72,760 cells. The verdict was SIGNOFF OPEN: bench,
coverage, mutants and gatesim are open because of the latency run, and the
record check failed on wire length (6.625 against 6.773 m recorded for R7)
and excepted endpoints (7,808 against 7,804), because the RTL fix moved the
layout. A second sign-off run of the same layout with ``--record`` wrote R9's
figures to runs/signoff.csv and ended SIGNOFF OPEN, with 25 checks passed and
bench, coverage, mutants and gatesim open on the latency run alone.

::

  OPEN  bench        15 of 16 items passed
  OPEN  coverage     1 of 2 items passed
  OPEN  mutants      0 of 1 items passed
  PASS  slack        39 of 39 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          12 of 12 items passed
  OPEN  gatesim      22 of 24 items passed
  PASS  ir           2 of 2 items passed
  FAIL  record       16 of 18 items passed
