Register files on the clock tree
================================

The 18 register files take ``clk_core`` on ``rclk`` and ``wclk`` without a clock gate. The first clock tree
stage took these 36 pins off the net before the tree was built and hung each on the nearest leaf net of the
ungated register tree afterwards, as is done where the tree builder gives macros a tree of their own. The
ungated leaves lie in the west and middle band, so the register files were hung 26 to 55 um from their leaf
buffers, eight pins to a leaf::

    cts: g_bank\[7\].g_ram\[1\].u_ram.u_macro/rclk on clknet_leaf_51_clk_core, 55.2 um from its driver

    Clock clk_core
             755.11 network latency g_bank[7].g_ram[1].u_ram.u_macro/rclk
     386.02         network latency g_bank[6].u_bank.s1_data[14]$_DFF_P_/CLK

The register files were clocked 320 ps after the registers, and repair could not recover from it: the read
path from the macro into the bank missed by 206 ps, and 2,871 hold buffers went onto the write data.

The same tree built with the register files left on the net balanced them with the registers, so the pins now
stay connected:

=============================================  ==================  ==================
Figure (slow corner, placement estimate)       Hung on a leaf      Left on the tree
=============================================  ==================  ==================
Earliest register, early insertion             386 ps              359 ps
Latest sink, late insertion                    755 ps (macro)      431 ps (macro)
Setup after repair                             -206 ps             met
Hold buffers at the tree stage                 2,871               287
=============================================  ==================  ==================

The tree uses BUFx8 and BUFx12 cells, clock wires are estimated on M5, and skew is bounded at 30 ps.
