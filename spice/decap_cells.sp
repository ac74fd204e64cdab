Supply capacitance and leakage of the decap cells and of idle logic cells
* Each cell hangs on a supply of its own, and the AC current at 800 MHz
* gives its capacitance between VDD and VSS. The cells' netlists and the
* corner (models, supply, temperature) come from cells.sp and corner.sp,
* which scripts/decap_cells.tcl writes beside this deck.

.include corner.sp
.include cells.sp

* decap cells, LVT and SLVT
Vx1l    d1l 0 DC {supply} AC 1
X1l     d1l 0 DECAPx1_ASAP7_75t_L
Vx2l    d2l 0 DC {supply} AC 1
X2l     d2l 0 DECAPx2_ASAP7_75t_L
Vx4l    d4l 0 DC {supply} AC 1
X4l     d4l 0 DECAPx4_ASAP7_75t_L
Vx6l    d6l 0 DC {supply} AC 1
X6l     d6l 0 DECAPx6_ASAP7_75t_L
Vx10l   d10l 0 DC {supply} AC 1
X10l    d10l 0 DECAPx10_ASAP7_75t_L
Vx1s    d1s 0 DC {supply} AC 1
X1s     d1s 0 DECAPx1_ASAP7_75t_SL
Vx2s    d2s 0 DC {supply} AC 1
X2s     d2s 0 DECAPx2_ASAP7_75t_SL
Vx4s    d4s 0 DC {supply} AC 1
X4s     d4s 0 DECAPx4_ASAP7_75t_SL
Vx6s    d6s 0 DC {supply} AC 1
X6s     d6s 0 DECAPx6_ASAP7_75t_SL
Vx10s   d10s 0 DC {supply} AC 1
X10s    d10s 0 DECAPx10_ASAP7_75t_SL

* idle logic: an inverter with its input low and high, and a NAND2 with
* both inputs low; each output is left open
Vinvlo  il 0 DC {supply} AC 1
Xinvlo  0 il 0 invlo_y INVx2_ASAP7_75t_L
Vinvhi  ih 0 DC {supply} AC 1
Xinvhi  ih ih 0 invhi_y INVx2_ASAP7_75t_L
Vnand   nl 0 DC {supply} AC 1
Xnand   0 0 nl 0 nand_y NAND2x1_ASAP7_75t_L

.control
op
print all > op.txt
ac lin 1 800meg 800meg
let omega = 2 * pi * 800e6
print abs(imag(i(vx1l))/omega) abs(imag(i(vx2l))/omega) abs(imag(i(vx4l))/omega) abs(imag(i(vx6l))/omega) abs(imag(i(vx10l))/omega) > cap_lvt.txt
print abs(imag(i(vx1s))/omega) abs(imag(i(vx2s))/omega) abs(imag(i(vx4s))/omega) abs(imag(i(vx6s))/omega) abs(imag(i(vx10s))/omega) > cap_slvt.txt
print abs(imag(i(vinvlo))/omega) abs(imag(i(vinvhi))/omega) abs(imag(i(vnand))/omega) > cap_logic.txt
.endc
.end
