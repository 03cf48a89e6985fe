// Configuration record layout

// cell fields
`define CFG_CELL_ID        8:0
`define CFG_CRS_CODE       10:9
`define CFG_START_SYMBOL   13:11
`define CFG_CSI_BITMAP     29:14
`define CFG_CSI_SUBFRAMES  39:30

// set fields, relative to the set's base
`define SET_BASE(m)        (40 + 101 * (m))
`define SET_WIDTH          101
`define SET_ENABLE         0
`define SET_DISTRIBUTED    1
`define SET_NPRB_LSB       2
`define SET_NID_LSB        4
`define SET_PRB_LSB(i)     (13 + 7 * (i))
`define SET_SLOT_LSB(i)    (69 + 4 * (i))

// slot table, one 12-bit entry per slot
`define SLOT_BASE(s)       (242 + 12 * (s))
`define SLOT_WIDTH         12
`define SLOT_VALID         0
`define SLOT_SET           1
`define SLOT_ENTRY_LSB     2
`define SLOT_PRB_LSB       5

`define CFG_WIDTH          434
