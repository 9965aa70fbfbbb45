#!/usr/bin/env python3
"""Copy of the kit's single-port SRAM core model with one planted read fault and BIST counts."""

import sys

READ = "dr_r<=memory[ADDR_MUX];"
PROCESS = "always @(posedge CLK_MUX) begin"

# The macro is picked at run time by +plant_macro=PATH, a part of its instance path, with
# +plant_address and +plant_bit. Only reads from that one address of that one macro flip.
PLANT = """
reg [P_DATA_WIDTH-1:0] plant_mask;
integer plant_address;
initial begin
    string path;
    string wanted;
    integer bit_index;
    plant_mask = '0;
    plant_address = -1;
    path = $sformatf("%m");
    if ($value$plusargs("plant_macro=%s", wanted) && $value$plusargs("plant_address=%d", plant_address)
        && $value$plusargs("plant_bit=%d", bit_index)) begin
        for (int i = 0; i + wanted.len() <= path.len(); i++) begin
            if (path.substr(i, i + wanted.len() - 1) == wanted) begin
                plant_mask[bit_index] = 1'b1;
            end
        end
        if (plant_mask != '0) begin
            $display("PLANT read fault at %s address %0d bit %0d", path, plant_address, bit_index);
        end
    end
end

integer bist_reads = 0;
integer bist_writes = 0;
always @(posedge CLK_MUX) begin
    if (A_BIST_EN && MEN_MUX && WEN_MUX)
        bist_writes <= bist_writes + 1;
    else if (A_BIST_EN && MEN_MUX && REN_MUX)
        bist_reads <= bist_reads + 1;
end
final
    $display("MACRO %m words %0d bist_writes %0d bist_reads %0d", 2**P_ADDR_WIDTH, bist_writes, bist_reads);
"""


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: plant_sram.py KIT_CORE_MODEL OUTPUT")
    with open(sys.argv[1]) as handle:
        text = handle.read()
    if text.count(READ) != 1 or text.count(PROCESS) != 1:
        sys.exit(f"plant_sram: {sys.argv[1]} does not have the expected read process")
    text = text.replace(READ, "dr_r<=memory[ADDR_MUX] ^ (ADDR_MUX == plant_address ? plant_mask : '0);")
    text = text.replace(PROCESS, PLANT + "\n" + PROCESS)
    with open(sys.argv[2], "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
