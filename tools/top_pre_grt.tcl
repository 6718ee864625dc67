# The repair after global route would otherwise buffer every net into or over a partition for crosstalk,
# which no limit asks for.
set_signoff_parts -noise_cures 0
