_715375_/X
u_regs.g_tseq[17].sequence_bits[22]$_DFF_PN1_/SCD
_780400_/A1
_784044_/Y
_605931_/Y
