synth-1: first synthesis of the full RTL
========================================

The first synthesis gave 118,425 cells including the six SRAMs, with 9,290
flops and 22 clock gates. The plan estimated about 51,000 cells before scan.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan
     - synth-1
     - later RTL, every module kept
   * - ``u_bmu``
     - 25,000
     - 71,619
     - 49,668
   * - ``u_sova``
     - 17,000
     - 35,460
     - 27,041
   * - ``u_siso``
     - 4,000
     - 4,479
     - 4,525
   * - ``u_scheduler`` (output FIFO and packing in)
     - 1,000
     - 3,473
     - 3,438
   * - ``u_apb_regs``
     - 3,000
     - 2,847
     - 1,765
   * - ``u_input_buffer``
     - 1,000
     - in the top
     - 443
   * - top, synchronizers, SRAM wrappers
     -
     - 547
     - 120
   * - Total
     - 51,000
     - 118,425
     - 87,000

synth-1 kept modules above 400 NAND2 equivalents, so the input buffer was
counted with the top. The last column comes from a later synthesis that keeps
every module, run for this count only. The BMU's two scaling stages (16,461 cells each) and its predictor
(13,615) hold most of the excess, and the SOVA's reliability update holds
7,741.

Empty adder map and ABC mapping for delay replace each full adder by XNOR and
MAJ cells: synth-1 held 15,975 ``XNOR2x2`` and 7,672 ``MAJx2``. ABC also added
6,432 ``BUFx2``, most of which the floorplan's repair removes (floorplan-1).
