[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; the RTL declares the scan ports and ties scan_out low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode belongs to the scan port set that the top gives every slice; the slice has no clock gate to bypass"

[[retimed]]
registers = ["u_query.queue_entry[*][21]", "u_query.queue_entry[*][6]", "u_query.column_mask_second[0]", "u_query.row_mask_second[0]"]
reason = "bit 0 of a footprint's second tile mask is always set, since the second block of an axis starts at its first tile; synthesis removes these constant registers"

# port budgets of the slice, derived from the top's strip and band registers
[[timing.port]]
name = ["tu_*"]
modes = ["func"]
input_ns = [0.0, 0.15]
output_ns = [0.0, 0.25]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
