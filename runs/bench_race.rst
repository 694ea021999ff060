Testbench race at the port models
=================================

The first run of the testbench on the complete RTL (memory port as finished at 16:20) hung in every
test::

    BENCH ERROR cycle 3038 time 3241000: isolated unaligned load: not finished after 3000 cycles:
        to issue 0, in flight 1, loads reading 0, stores writing 0, write-back beats 4/4/4/4

Four lines were returned by the L2 model and none reached the line buffer. A waveform of the memory
port showed ``l2_rd_valid`` high from a falling edge to the next rising edge only. The L2 model drove
valid at the falling edge but cleared it with a blocking assignment in its rising-edge block, which
races with the unit's input register at that same edge. The register-file and micro-op models had the
same pattern. An earlier build of the memory port happened to sample first.

Fix (commit 505cd40): the models note a taken beat at the rising edge and drop valid at the next
falling edge. All twelve runs then passed on the same RTL, with the two-field interval at 10.33
cycles and the eight-field interval at 64.

The race could have hidden a fault at any valid/ready input, because the outcome depended on the
simulator's order of evaluation. Every run has passed since with the fixed models.
