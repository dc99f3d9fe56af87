_422223_/A1
_605931_/Y
_715375_/X
_775847_/Y
_780400_/A1
_784044_/Y
place108600/X
place119805/X
place137096/X
u_regs.g_tseq[17].sequence_bits[22]$_DFF_PN1_/SCD
