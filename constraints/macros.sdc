# SRAM pins

# Limit the read-data load
# The kit's 64x64 and 256x64 views state this 64 fF limit in farads within a pF library.
set_max_capacitance 0.064 [get_pins -hierarchical {u_*_ram*.u_macro/A_DOUT[*]}]
