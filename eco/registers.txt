# Registers of release 1.3 whose next state differs from release 1.2
new      decoder\.first_weight\[\d\]_reg
new      output_unit\.status_checks\[(2[4-9]|3[01])\]_reg
changed  output_unit\.entry\[[0-2]\]\[(2[4-9]|3[01])\]_reg
