# Kayagum-SAR release 1.2, the functional ECO on release 1.1's layout
include = "signoff/kayagum_sar_eco2.limits.toml"
design = "build/fix/design.json"
related_clocks = [["ring_clk", "hclk"]]

# The layout's folder; another run's with -D layout=FOLDER
[vars]
layout = "build/fix/flow"

[files]
synth = "build/fix/synth/kayagum_sar.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["build/fix/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/fix/constraints/shift.sdc"]

# SRAMs, with the kit's behavioural models. The LEFs are the flow's run-time
# copies, which give each input pin the gate area that the kit's omit, so
# that the antenna check counts the nets into the macros.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name = ["u_*.u_macro/addr0*", "u_*.u_macro/addr1*", "u_*.u_macro/wmask0*"]
reason = "The SRAM Liberty limits address and mask slew to 0.04 ns, which no cell of the kit meets. The setup and hold tables of these pins do not depend on slew, so the pins are held to the 0.5 ns of the constraints."

# Ports
# The specification gives no driver or load. The neighbouring blocks drive
# each input through a buffer of at most drive 4, and each output sees about
# one flop input and 50 um of wire to the receiving block.
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# scan_out has no receiver in functional mode, so it gets nearly the whole
# period
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.0]

# In shift the tester drives and strobes the functional ports on the tree
# that serves them, with the functional budgets. Scan ports count from the
# tree of their own chain.
[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.6, 4.7]

[[timing.port]]
name = "tx_*"
modes = ["shift"]
output_ns = [-0.5, 5.3]

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [1.0, 7.2]
output_ns = [0.0, 7.2]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [1.0, 7.2]
output_ns = [0.0, 7.2]

# hrst_n rises synchronously to hclk, as AHB requires, and the AHB slave's
# bus side leaves reset with it
[[timing.port]]
name = "hrst_n"
modes = ["func"]
input_ns = [0.0, 13.3]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 13.3]
output_ns = [0.0, 13.3]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [5.0, 20.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 20.0]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps in scan flops after the floorplan and stitches the chains after the first global placement."

# AHB inputs that the register map has no use for
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize*", "ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "Every access acts on the whole word at haddr[11:2] whatever its size, a transfer is taken on htrans[1] alone (NONSEQ and SEQ alike), and no writable register is wider than 16 bits."

# Crossings
[[crossing]]
scheme = "reset"
from = ["ring_rst_n", "rx_rst_n", "port_rst_n"]
modes = ["func"]
reason = "Each of these reset inputs is asynchronous and reaches only reset_sync chains, one for every domain that it resets. hrst_n is timed against hclk in this mode, since it rises synchronously to hclk."

[[crossing]]
scheme = "other"
from = ["ring_rst_n", "hrst_n", "rx_rst_n", "port_rst_n"]
modes = ["shift"]
reason = "With scan_mode high the reset synchronizers are bypassed, so the tester drives the clear pins directly and moves the resets only between shift bursts."

[[crossing]]
scheme = "synchroniser"
from = [
  "u_ring_rx_buffer.write_gray",
  "u_seg_ingress.u_fifo.wr_gray",
  "u_seg_ingress.u_fifo.rd_gray",
  "u_ras_egress.u_beat_fifo.wr_gray",
  "u_ras_egress.u_beat_fifo.rd_gray",
  "u_ras_egress.start_gray",
  "u_ras_egress.end_toggle",
  "u_ras_egress.port_fifo_live",
  "u_seg_ingress.start_gray",
  "u_seg_ingress.fifo_up",
]
reason = "Gray-coded FIFO pointers, the Gray counts of packets started on s_axis and on m_axis, one sync_cell a bit, the toggle of packets ended on m_axis, and the levels that say a FIFO's port side is out of reset. The rewind reads the m_axis counts only five cycles after its level shows the reset, and the s_axis drop count is taken two cycles after its level shows the reset, so their reconvergence is settled."

[[crossing]]
scheme = "qualified"
from = [
  "u_ring_rx_buffer.g_entry*",
  "u_seg_ingress.u_fifo.g_entry*",
  "u_ras_egress.u_beat_fifo.g_entry*",
]
reason = "FIFO and elastic-buffer entries, read only once the synchronized write pointer shows them written."

[power]
workload = "test=workload"

# The ECO against release 1.1's final layout
[frozen]
start = "build/eco/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "Release 1.2 is a functional ECO on release 1.1's routed layout, whose abstract and clock latencies the chip is built around."
# Written by eco/eco_summary.py --frozen-except from the ECO's final layout,
# with the clock leaf that eco/fix.mk resizes added at the top
except = [
  # Clock leaf resized for its clock slew
  "clkbuf_leaf_20__00641_",
  # Gates that drive nothing after the patch
  "_20588_",
  "_21232_",
  "_21233_",
  "_21234_",
  "_21235_",
  "_21236_",
  "_21237_",
  "_21238_",
  "_21239_",
  "_21240_",
  "_21241_",
  "_21242_",
  "_21243_",
  "_21244_",
  "_21245_",
  "_21246_",
  "_21247_",
  "_21248_",
  "_21249_",
  "_21261_",
  "_21264_",
  "_21265_",
  "_21315_",
  "_21316_",
  "_21317_",
  "_21318_",
  "_22857_",
  "_22858_",
  "_22859_",
  "_22860_",
  "_22861_",
  "_22862_",
  "_22863_",
  "_22864_",
  "_22865_",
  "_24716_",
  "_24717_",
  "_24718_",
  "_24719_",
  "_24720_",
  "_24721_",
  "_24723_",
  "_24724_",
  "_24726_",
  "_24728_",
  "_24730_",
  "_24731_",
  "_24732_",
  "_24733_",
  "_24735_",
  "_24736_",
  "_24738_",
  "_24739_",
  "_24740_",
  "_24741_",
  "_24742_",
  "_24743_",
  "_24744_",
  "_24745_",
  "_24746_",
  "_24747_",
  "_24748_",
  "_24749_",
  "_24750_",
  "_24751_",
  "_24752_",
  "_24753_",
  "_24754_",
  "_24755_",
  "_24756_",
  "_24757_",
  "_24758_",
  "_24759_",
  "_24760_",
  "_24762_",
  "_24763_",
  "_24764_",
  "_32379_",
  "_32380_",
  "_32381_",
  "_32383_",
  "_32384_",
  "_32386_",
  "_32387_",
  "_32388_",
  "_32390_",
  "_32392_",
  "_32393_",
  "_32394_",
  "_32395_",
  "_32396_",
  "_32397_",
  "_32398_",
  "_32399_",
  "_32400_",
  "_32401_",
  "_32402_",
  "_32404_",
  "_32405_",
  "_32406_",
  "_32408_",
  "_32409_",
  "_32410_",
  "_32411_",
  "_32412_",
  "_32413_",
  "_32414_",
  "_32415_",
  "_32421_",
  "_32422_",
  "_32423_",
  "_32424_",
  "_32425_",
  "_32426_",
  "_32427_",
  "_32428_",
  "_32429_",
  "_32430_",
  "_32431_",
  "_32432_",
  "_32433_",
  "_32434_",
  "_32435_",
  "_32436_",
  "_32437_",
  "_32438_",
  "_32439_",
  "_32440_",
  "_32441_",
  "_32442_",
  "_32443_",
  "_32444_",
  "_32445_",
  "_32446_",
  "_32447_",
  "_32448_",
  "_32449_",
  "_32450_",
  "_32451_",
  "_32452_",
  "_32453_",
  "_32454_",
  "_32455_",
  "_32456_",
  "_32457_",
  "_32458_",
  "_32459_",
  "_32460_",
  "_32461_",
  "_32462_",
  "_32463_",
  "_32464_",
  "_32465_",
  "_32466_",
  "_32467_",
  "_32468_",
  "_32469_",
  "_32470_",
  "_32471_",
  "_32472_",
  "_32473_",
  "_32474_",
  "_32475_",
  "_32476_",
  "_32502_",
  "_32504_",
  "_32505_",
  "_32506_",
  "_32507_",
  "_32508_",
  "_32509_",
  "_32510_",
  "_32511_",
  "_32512_",
  "_32513_",
  "_32514_",
  "_32515_",
  "_32516_",
  "_32517_",
  "_32518_",
  "_32519_",
  "_32520_",
  "_32521_",
  "_32522_",
  "_32523_",
  "_32524_",
  "_32525_",
  "_32526_",
  "_32527_",
  "_32528_",
  "_32529_",
  "_32530_",
  "_32531_",
  "_32936_",
  "_32937_",
  "_32938_",
  "_32939_",
  "_32942_",
  "_32945_",
  "_32947_",
  "_32948_",
  "_32949_",
  "_32951_",
  "_32952_",
  "_32953_",
  "_32958_",
  "_32961_",
  "_32962_",
  "_32963_",
  "_32967_",
  "_32968_",
  "_32969_",
  "_32970_",
  "_32971_",
  "_32972_",
  "_32973_",
  "_32975_",
  "_32976_",
  "_32977_",
  "_32979_",
  "_32981_",
  "_32982_",
  "_32984_",
  "_32985_",
  "_32986_",
  "_32987_",
  "_32988_",
  "_32989_",
  "_32990_",
  "_32991_",
  "_35334_",
  "_35335_",
  "_35337_",
  "_35338_",
  "_35339_",
  "_35340_",
  "_35341_",
  "_35342_",
  "_35392_",
  "_35393_",
  "_35394_",
  "_35395_",
  "_35396_",
  "_35784_",
  "_35785_",
  "_35786_",
  "_35787_",
  "_35788_",
  "_35789_",
  "_35790_",
  "_35791_",
  "_35792_",
  "_35793_",
  "_35794_",
  "_35795_",
  "_35796_",
  "_35797_",
  "_35802_",
  "_35803_",
  "_35805_",
  "_35806_",
  "_35807_",
  "_35808_",
  "_35809_",
  "_35810_",
  "_35811_",
  "_35812_",
  "_35813_",
  "_35814_",
  "_35815_",
  "_35816_",
  "_35817_",
  "_35818_",
  "_35819_",
  "_35820_",
  "_35821_",
  "_35822_",
  "_35823_",
  "_35824_",
  "_35825_",
  "_35826_",
  "_35911_",
  "_35912_",
  "_35914_",
  "_35915_",
  "_35917_",
  "_35918_",
  "_35919_",
  "_35920_",
  "_35921_",
  "_35922_",
  "_35923_",
  "_35924_",
  "_35925_",
  "_35926_",
  "_35927_",
  "_35928_",
  "_35929_",
  "_35931_",
  "_35932_",
  "_35933_",
  "_35934_",
  "_35935_",
  "_35936_",
  "_35937_",
  "_35938_",
  "_35957_",
  "_35959_",
  "_35960_",
  "_35961_",
  "_35962_",
  "_35963_",
  "_35964_",
  "_35965_",
  "_35966_",
  "_35967_",
  "_35968_",
  "_35969_",
  "_36041_",
  "_36042_",
  "_36043_",
  "_36044_",
  "_36045_",
  "_36046_",
  "_36048_",
  "_36049_",
  "_36050_",
  "_36051_",
  "_36052_",
  "_36053_",
  "_36054_",
  "_36055_",
  "_36056_",
  "_36057_",
  "_36058_",
  "_36059_",
  "_36060_",
  "_36061_",
  "_36062_",
  "_36063_",
  "_36064_",
  "_36065_",
  "_36066_",
  "_36067_",
  "_36068_",
  "_36069_",
  "_36173_",
  "_36174_",
  "_36175_",
  "_36176_",
  "_36177_",
  "_36178_",
  "_36179_",
  "_36180_",
  "_36181_",
  "_36182_",
  "_36183_",
  "_36184_",
  "_36185_",
  "_36186_",
  "_36187_",
  "_36188_",
  "_36189_",
  "_36190_",
  "_36191_",
  "_36193_",
  "_36196_",
  "_36197_",
  "_36198_",
  "_36199_",
  "_36200_",
  "_36201_",
  "_36202_",
  "_36203_",
  "_36204_",
  "_36205_",
  "_36206_",
  "_36207_",
  "_36209_",
  "_36210_",
  "_36211_",
  "_36212_",
  "_36213_",
  "_36214_",
  "_36215_",
  "_36216_",
  "_36217_",
  "_36218_",
  "_36219_",
  "_36220_",
  "_36221_",
  "_36247_",
  "_36274_",
  "_36275_",
  "_36276_",
  "_36277_",
  "_36278_",
  "_36647_",
  "_36648_",
  "_36649_",
  "_36650_",
  "_36651_",
  "_36652_",
  "_36653_",
  "_36654_",
  "_36655_",
  "_36656_",
  "_36657_",
  "_36658_",
  "_36659_",
  "_36660_",
  "_36661_",
  "_36662_",
  "_36663_",
  "_36664_",
  "_36665_",
  "_36666_",
  "_36667_",
  "_36668_",
  "_36669_",
  "_36670_",
  "_36671_",
  "_36672_",
  "_36674_",
  "_36675_",
  "_36676_",
  "_36677_",
  "_36678_",
  "_36679_",
  "_36680_",
  "_36681_",
  "_36682_",
  "_36683_",
  "_36684_",
  "_36685_",
  "_36686_",
  "_36687_",
  "_36688_",
  "_36689_",
  "_36690_",
  "_36827_",
  "_36828_",
  "_36829_",
  "_36830_",
  "_36831_",
  "_36832_",
  "_36833_",
  "_36834_",
  "_36835_",
  "_36836_",
  "_36837_",
  "_36838_",
  "_36839_",
  "_36840_",
  "_36841_",
  "_36842_",
  "_36843_",
  "_36844_",
  "_36845_",
  "_36846_",
  "_36847_",
  "_36848_",
  "_36849_",
  "_36850_",
  "_36851_",
  "_36852_",
  "_36853_",
  "_36854_",
  "_36855_",
  "_36856_",
  "_36857_",
  "_36858_",
  "_36859_",
  "_36860_",
  "_36861_",
  "_36862_",
  "_36863_",
  "_36864_",
  "_36865_",
  "_36866_",
  "_36867_",
  "_36868_",
  "_36869_",
  "_36870_",
  "_36871_",
  "_36872_",
  "_36873_",
  "_36874_",
  "_36875_",
  "_36876_",
  "_36877_",
  "_36878_",
  "_36879_",
  "_36880_",
  "_36881_",
  "_37143_",
  "_37144_",
  "_37145_",
  "_37146_",
  "_37147_",
  "_37148_",
  "_37149_",
  "_37150_",
  "_37151_",
  "_37152_",
  "_37153_",
  "_37154_",
  "_37155_",
  "_37156_",
  "_37157_",
  "_37158_",
  "_37159_",
  "_37160_",
  "_37161_",
  "_37162_",
  "_37163_",
  "_37164_",
  "_37165_",
  "_37166_",
  "_37167_",
  "_37168_",
  "_37169_",
  "_37170_",
  "_37171_",
  "_37172_",
  "_37173_",
  "_37174_",
  "_37175_",
  "_37176_",
  "_37177_",
  "_37178_",
  "_37179_",
  "_37180_",
  "_37181_",
  "_37182_",
  "_37184_",
  "_37185_",
  "_37186_",
  "_37187_",
  "_37188_",
  "_37189_",
  "_37190_",
  "_37191_",
  "_37192_",
  "_37193_",
  "_37194_",
  "_37195_",
  "_37196_",
  "_37197_",
  "_37198_",
  "_37199_",
  "_37200_",
  "_37201_",
  "_37202_",
  "_37203_",
  "_37204_",
  "_37205_",
  "_37206_",
  "_37207_",
  "_37208_",
  "_37209_",
  "_37210_",
  "_37211_",
  "_37212_",
  "_37213_",
  "_37214_",
  "_37215_",
  "_37216_",
  "_37217_",
  "_37218_",
  "_37219_",
  "_37220_",
  "_37222_",
  "_37223_",
  "_37224_",
  "_37225_",
  "_37227_",
  "_37228_",
  "_37229_",
  "_37230_",
  "_37232_",
  "_37233_",
  "_37234_",
  "_37235_",
  "_37236_",
  "_37238_",
  "_37239_",
  "_37240_",
  "_37241_",
  "_37242_",
  "_37243_",
  "_37244_",
  "_37245_",
  "_37246_",
  "_37247_",
  "_37248_",
  "_37249_",
  "_37250_",
  "_37251_",
  "_37252_",
  "_37253_",
  "_37254_",
  "_37255_",
  "_37256_",
  "_37257_",
  "_37258_",
  "_37303_",
  "_37304_",
  "_37305_",
  "_37306_",
  "_37307_",
  "_37308_",
  "_37309_",
  "_37310_",
  "_37311_",
  "_37312_",
  "_37313_",
  "_37447_",
  "_37448_",
  "_37449_",
  "_37450_",
  "_37451_",
  "_37452_",
  "_37453_",
  "_39152_",
  "_39202_",
  "_39203_",
  "_39204_",
  "_39205_",
  "_39206_",
  "_39207_",
  "_39208_",
  "_39209_",
  "_39210_",
  "_39211_",
  "_39212_",
  "_39213_",
  "_39214_",
  "_39215_",
  "_39216_",
  "_39217_",
  "_39218_",
  "_39219_",
  "_39220_",
  "_39221_",
  "_39222_",
  "_39223_",
  "_39224_",
  "_39225_",
  "_39226_",
  "_39227_",
  "_39228_",
  "_39230_",
  "_39231_",
  "_39232_",
  "_39233_",
  "_39234_",
  "_39235_",
  "_39236_",
  "_39237_",
  "_39238_",
  "_39239_",
  "_39332_",
  "_39333_",
  "_39334_",
  "_39335_",
  "_39336_",
  "_39396_",
  "_39398_",
  "_40044_",
  "_40045_",
  "_40046_",
  "_40051_",
  "antbuf47744",
  "antbuf47843",
  "hold_buffer_822",
  "load_slew38169",
  "load_slew39052",
  "load_slew39560",
  "load_slew39646",
  "load_slew39739",
  "load_slew40660",
  "load_slew41504",
  "load_slew41563",
  "load_slew41615",
  "load_slew41701",
  "load_slew41702",
  "load_slew41731",
  "load_slew41747",
  "load_slew41750",
  "load_slew41751",
  "load_slew41752",
  "load_slew41803",
  "load_slew41849",
  "load_slew41879",
  "load_slew41880",
  "load_slew41893",
  "load_slew41905",
  "load_slew41941",
  "load_slew42172",
  "load_slew47460",
  "load_slew47476",
  "rebuffer11028",
  "rebuffer11031",
  "rebuffer11321",
  "rebuffer12222",
  "rebuffer12461",
  "rebuffer12525",
  "rebuffer13244",
  "rebuffer13714",
  "rebuffer13848",
  "rebuffer13849",
  "rebuffer13860",
  "rebuffer13947",
  "rebuffer14356",
  "rebuffer14358",
  "rebuffer14360",
  "rebuffer14361",
  "rebuffer14471",
  "rebuffer14472",
  "rebuffer14477",
  "rebuffer14478",
  "rebuffer14776",
  "rebuffer14777",
  "rebuffer14780",
  "rebuffer14805",
  "rebuffer14807",
  "rebuffer14813",
  "rebuffer14814",
  "rebuffer14815",
  "rebuffer14844",
  "rebuffer15130",
  "rebuffer15131",
  "rebuffer15132",
  "rebuffer15275",
  "rebuffer15454",
  "rebuffer15512",
  "rebuffer15513",
  "rebuffer15514",
  "rebuffer15782",
  "rebuffer15783",
  "rebuffer15785",
  "rebuffer15799",
  "rebuffer16017",
  "rebuffer16018",
  "rebuffer16047",
  "rebuffer16156",
  "rebuffer16157",
  "rebuffer16168",
  "rebuffer16169",
  "rebuffer16365",
  "rebuffer17545",
  "rebuffer17950",
  "rebuffer17954",
  "rebuffer18203",
  "rebuffer18204",
  "rebuffer18258",
  "rebuffer18373",
  "rebuffer18377",
  "rebuffer18506",
  "rebuffer22081",
  "rebuffer22684",
  "rebuffer22807",
  "rebuffer23930",
  "rebuffer23932",
  "rebuffer23933",
  "rebuffer23934",
  "rebuffer24251",
  "rebuffer24318",
  "rebuffer24319",
  "rebuffer24332",
  "rebuffer24334",
  "rebuffer24791",
  "rebuffer24793",
  "rebuffer25126",
  "rebuffer25250",
  "rebuffer25288",
  "rebuffer25317",
  "rebuffer25449",
  "rebuffer25497",
  "rebuffer25723",
  "rebuffer25834",
  "rebuffer25912",
  "rebuffer26089",
  "rebuffer26395",
  "rebuffer26590",
  "rebuffer26591",
  "rebuffer26623",
  "rebuffer26624",
  "rebuffer27103",
  "rebuffer27441",
  "rebuffer27633",
  "rebuffer27634",
  "rebuffer27728",
  "rebuffer27735",
  "rebuffer27736",
  "rebuffer27815",
  "rebuffer27846",
  "rebuffer27847",
  "rebuffer27868",
  "rebuffer28865",
  "rebuffer28867",
  "rebuffer28970",
  "rebuffer28972",
  "rebuffer28973",
  "rebuffer28974",
  "rebuffer28982",
  "rebuffer28983",
  "rebuffer28985",
  "rebuffer29242",
  "rebuffer29248",
  "rebuffer29556",
  "rebuffer29704",
  "rebuffer30241",
  "rebuffer30441",
  "rebuffer30446",
  "rebuffer30504",
  "rebuffer30747",
  "rebuffer30748",
  "rebuffer30891",
  "rebuffer30930",
  "rebuffer31013",
  "rebuffer31423",
  "rebuffer31554",
  "rebuffer31810",
  "rebuffer32203",
  "rebuffer32456",
  "rebuffer32466",
  "rebuffer32528",
  "rebuffer32705",
  "rebuffer32807",
  "rebuffer33649",
  "rebuffer33650",
  "rebuffer33651",
  "rebuffer33652",
  "rebuffer33655",
  "rebuffer33657",
  "rebuffer33661",
  "rebuffer33662",
  "rebuffer34146",
  "rebuffer34202",
  "rebuffer34203",
  "rebuffer34835",
  "rebuffer34836",
  "rebuffer35081",
  "rebuffer35262",
  "rebuffer35369",
  "rebuffer35429",
  "rebuffer35684",
  "rebuffer35760",
  "rebuffer35761",
  "rebuffer35839",
  "rebuffer35916",
  "rebuffer35917",
  "rebuffer35918",
  "rebuffer35965",
  "rebuffer36143",
  "rebuffer36144",
  "rebuffer36490",
  "rebuffer36500",
  "rebuffer36529",
  "rebuffer36549",
  "rebuffer36573",
  "rebuffer42513",
  "rebuffer42514",
  "rebuffer42515",
  "rebuffer42523",
  "rebuffer42969",
  "rebuffer43080",
  "rebuffer43131",
  "rebuffer43132",
  "rebuffer43517",
  "rebuffer43518",
  "rebuffer43579",
  "rebuffer43580",
  "rebuffer4359",
  "rebuffer4360",
  "rebuffer4361",
  "rebuffer4363",
  "rebuffer4364",
  "rebuffer4365",
  "rebuffer43685",
  "rebuffer43705",
  "rebuffer43706",
  "rebuffer4377",
  "rebuffer43806",
  "rebuffer43809",
  "rebuffer4386",
  "rebuffer44025",
  "rebuffer44026",
  "rebuffer44034",
  "rebuffer44035",
  "rebuffer44036",
  "rebuffer44074",
  "rebuffer44075",
  "rebuffer44079",
  "rebuffer44096",
  "rebuffer4419",
  "rebuffer4420",
  "rebuffer45636",
  "rebuffer45833",
  "rebuffer45834",
  "rebuffer45882",
  "rebuffer45883",
  "rebuffer45901",
  "rebuffer45907",
  "rebuffer46089",
  "rebuffer46090",
  "rebuffer46091",
  "rebuffer46092",
  "rebuffer46124",
  "rebuffer4902",
  "rebuffer4961",
  "rebuffer4963",
  "rebuffer4964",
  "rebuffer4966",
  "rebuffer6027",
  "rebuffer6057",
  "rebuffer6073",
  "rebuffer6345",
  "rebuffer6346",
  "rebuffer6347",
  "rebuffer6348",
  "rebuffer6377",
  "rebuffer6450",
  "rebuffer6453",
  "rebuffer6458",
  "rebuffer6919",
  "rebuffer6924",
  "rebuffer7118",
  "rebuffer7356",
  "rebuffer7359",
  "rebuffer7363",
  "rebuffer7438",
  "rebuffer7448",
  "rebuffer7526",
  "rebuffer7819",
  "rebuffer7820",
  "rebuffer8117",
  "rebuffer8139",
  "rebuffer8214",
  "rebuffer8217",
  "rebuffer8317",
  "rebuffer8318",
  "rebuffer8361",
  "rebuffer8362",
  "rebuffer8988",
  "rebuffer9014",
  "rebuffer9170",
  "rebuffer9174",
  "rebuffer9997",
  # Flops that the patched RTL no longer has
  "u_insert_stage.g_stage\\[0\\].g_word\\[0\\].word\\[120\\]$_DFF_P_",
  "u_insert_stage.g_stage\\[0\\].g_word\\[0\\].word\\[121\\]$_DFF_P_",
  "u_insert_stage.g_stage\\[0\\].g_word\\[0\\].word\\[122\\]$_DFF_P_",
  "u_insert_stage.g_stage\\[0\\].g_word\\[0\\].word\\[123\\]$_DFF_P_",
  "u_insert_stage.g_stage\\[0\\].g_word\\[0\\].word\\[124\\]$_DFF_P_",
  "u_insert_stage.g_stage\\[1\\].g_word\\[0\\].word\\[120\\]$_DFF_P_",
  "u_insert_stage.g_stage\\[1\\].g_word\\[0\\].word\\[121\\]$_DFF_P_",
  "u_insert_stage.g_stage\\[1\\].g_word\\[0\\].word\\[122\\]$_DFF_P_",
  "u_insert_stage.g_stage\\[1\\].g_word\\[0\\].word\\[123\\]$_DFF_P_",
  "u_insert_stage.g_stage\\[1\\].g_word\\[0\\].word\\[124\\]$_DFF_P_",
  "u_seg_writer.beat_waiting$_DFF_PP0_",
  "u_seg_writer.ev_ingress_drop$_DFF_PP0_",
  # Flops of the patched RTL, each on its neighbour's clock leaf
  "u_seg_ingress.cut_pending$_DFFE_PP0P_",
  "u_seg_ingress.cut_taken$_DFFE_PP0P_",
  "u_seg_ingress.drop_left\\[0\\]$_DFFE_PP0P_",
  "u_seg_ingress.drop_left\\[1\\]$_DFFE_PP0P_",
  "u_seg_ingress.drop_left\\[2\\]$_DFFE_PP0P_",
  "u_seg_ingress.drop_left\\[3\\]$_DFFE_PP0P_",
  "u_seg_ingress.drop_left\\[4\\]$_DFFE_PP0P_",
  "u_seg_ingress.ev_ingress_drop$_DFF_PP0_",
  "u_seg_ingress.g_start_sync\\[0\\].u_sync.stage1$_DFF_PP0_",
  "u_seg_ingress.g_start_sync\\[0\\].u_sync.stage2$_DFF_PP0_",
  "u_seg_ingress.g_start_sync\\[1\\].u_sync.stage1$_DFF_PP0_",
  "u_seg_ingress.g_start_sync\\[1\\].u_sync.stage2$_DFF_PP0_",
  "u_seg_ingress.g_start_sync\\[2\\].u_sync.stage1$_DFF_PP0_",
  "u_seg_ingress.g_start_sync\\[2\\].u_sync.stage2$_DFF_PP0_",
  "u_seg_ingress.g_start_sync\\[3\\].u_sync.stage1$_DFF_PP0_",
  "u_seg_ingress.g_start_sync\\[3\\].u_sync.stage2$_DFF_PP0_",
  "u_seg_ingress.read_count\\[0\\]$_DFFE_PP0P_",
  "u_seg_ingress.read_count\\[1\\]$_DFFE_PP0P_",
  "u_seg_ingress.read_count\\[2\\]$_DFFE_PP0P_",
  "u_seg_ingress.read_count\\[3\\]$_DFFE_PP0P_",
  "u_seg_ingress.settle_count\\[0\\]$_DFFE_PP0P_",
  "u_seg_ingress.settle_count\\[1\\]$_DFFE_PP0P_",
  "u_seg_ingress.start_count\\[0\\]$_DFFE_PP0P_",
  "u_seg_ingress.start_count\\[1\\]$_DFFE_PP0P_",
  "u_seg_ingress.start_count\\[2\\]$_DFFE_PP0P_",
  "u_seg_ingress.start_count\\[3\\]$_DFFE_PP0P_",
  "u_seg_ingress.start_gray\\[0\\]$_DFFE_PP0P_",
  "u_seg_ingress.start_gray\\[1\\]$_DFFE_PP0P_",
  "u_seg_ingress.start_gray\\[2\\]$_DFFE_PP0P_",
  "u_seg_ingress.start_gray\\[3\\]$_DFFE_PP0P_",
  "u_seg_ingress.u_live_sync.stage1$_DFF_PP0_",
  "u_seg_ingress.u_live_sync.stage2$_DFF_PP0_",
  # Flops whose register type changed, under the old and the new name
  # Resized cells that the legalizer moved
  "_22626_",
  "_32933_",
  "_35905_",
  "rebuffer44206",
]

# The ECO's own targets, from the patch's cone analysis before layout (846
# copied cone cells, 32 new flops and 12 flops that the patched RTL no longer
# has) and from the ECO layout, which added 419 repair cells and 6 antenna
# diodes, removed 951 gates that drive nothing after the patch, resized 12
# cells (the clock leaf of eco/fix.mk among them), moved 4 of them and
# rerouted nets that sign-off counts as 2,924 (run record fix-layout).
# Each bound leaves about 15% for a change of the repair.
[[goal]]
figure = "cells_added"
max = 1500

[[goal]]
figure = "cells_removed"
max = 1110

[[goal]]
figure = "cells_resized"
max = 14

[[goal]]
figure = "cells_moved"
max = 5

[[goal]]
figure = "nets_rerouted"
max = 3360
