# Supply connections after placement repair

# Connect the buffers that repair_design added
# The stock flow connects supplies only at detailed placement, so the placed
# database would otherwise hold buffers without VDD and VSS pins on a net.
global_connect
