# ----------------------------------------------------------------------------
# l2tlb_eco.toml
# Sign-off configuration of the set hash ECO, release 1.2
# ----------------------------------------------------------------------------

include  = "signoff/l2tlb.limits.toml"
design   = "eco/design.json"
patience = 2

# clk_axi is divided from the same source and rises with every other clk_core edge
related_clocks = [["clk_core", "clk_axi"]]

[files]
synth = "build/eco/1_synth.v"
def   = "build/eco/final/l2tlb.def"
gds   = "build/eco/final/l2tlb.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/l2tlb_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/l2tlb_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Port budgets beyond the locked ones
# ----------------------------------------------------------------------------

# The scan ports carry data only in shift mode, but every port needs a
# budget in every mode, so they take the walker ports' budget in func mode.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 10

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_axi_n"]
modes  = ["func"]
reason = "reset pins are asynchronous and pass a two-stage synchronizer on both edges"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_axi_n"]
modes  = ["shift"]
reason = "scan mode bypasses the synchronizers so that the resets are controllable"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches join the chain sections of clk_core and clk_axi"

[[allow]]
what   = "unread_input"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_arprot*", "axi_awprot*"]
reason = "the register map decodes whole words and ignores address bits 1:0 and the protection type"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"

# ----------------------------------------------------------------------------
# Frozen layout of release 1.1
# ----------------------------------------------------------------------------

# The netlist and the logic change on purpose, and the changed nets are
# routed again, so netlist, logic and base_layers are not kept. The cells
# that the patch leaves without a load are removed, and each is excepted
# below (list written by eco/except_list.py from the ECO's report).
[frozen]
start  = "build/l2tlb/final/l2tlb.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.2 changes the set hash by a functional ECO on the routed database of release 1.1"
except = [
    "hold156836",
    "hold156838",
    "hold156839",
    "hold156840",
    "hold156845",
    "hold156848",
    "hold156850",
    "hold156851",
    "hold156855",
    "hold156867",
    "hold156875",
    "hold156891",
    "hold156896",
    "hold156898",
    "hold156900",
    "hold156902",
    "hold156906",
    "hold156908",
    "hold156913",
    "hold156937",
    "hold156945",
    "hold157016",
    "hold157018",
    "hold157020",
    "hold157021",
    "hold157026",
    "hold182379",
    "hold182380",
    "hold182387",
    "hold182388",
    "hold198714",
    "hold198753",
    "hold75698",
    "hold75699",
    "hold75700",
    "hold75701",
    "hold75702",
    "hold75703",
    "hold75704",
    "hold75705",
    "hold75714",
    "hold75715",
    "hold75773",
    "hold75774",
    "load_slew167091",
    "load_slew167092",
    "load_slew182349",
    "load_slew19653",
    "load_slew19859",
    "load_slew20009",
    "load_slew20240",
    "load_slew20241",
    "load_slew20690",
    "rebuffer10463",
    "rebuffer10464",
    "rebuffer10465",
    "rebuffer12444",
    "rebuffer13513",
    "rebuffer13514",
    "rebuffer13515",
    "rebuffer13516",
    "rebuffer13518",
    "rebuffer13519",
    "rebuffer13520",
    "rebuffer13521",
    "rebuffer13522",
    "rebuffer13523",
    "rebuffer1566",
    "rebuffer1619",
    "rebuffer1620",
    "rebuffer1634",
    "rebuffer16393",
    "rebuffer16394",
    "rebuffer16528",
    "rebuffer16539",
    "rebuffer16540",
    "rebuffer1657",
    "rebuffer16585",
    "rebuffer16693",
    "rebuffer16697",
    "rebuffer1671",
    "rebuffer16763",
    "rebuffer16764",
    "rebuffer1679",
    "rebuffer1685",
    "rebuffer1686",
    "rebuffer1687",
    "rebuffer1688",
    "rebuffer1689",
    "rebuffer1692",
    "rebuffer1693",
    "rebuffer1695",
    "rebuffer1696",
    "rebuffer1700",
    "rebuffer1703",
    "rebuffer1705",
    "rebuffer1707",
    "rebuffer1708",
    "rebuffer1714",
    "rebuffer1715",
    "rebuffer1716",
    "rebuffer1717",
    "rebuffer1718",
    "rebuffer1719",
    "rebuffer1720",
    "rebuffer1721",
    "rebuffer1722",
    "rebuffer1725",
    "rebuffer1726",
    "rebuffer1727",
    "rebuffer1728",
    "rebuffer1734",
    "rebuffer1736",
    "rebuffer18522",
    "rebuffer18543",
    "rebuffer7390",
    "rebuffer7391",
    "rebuffer7392",
    "rebuffer7393",
    "rebuffer7394",
    "rebuffer7395",
    "rebuffer7586",
    "rebuffer7587",
    "rebuffer7588",
    "rebuffer7589",
    "rebuffer7590",
    "rebuffer7591",
    "rebuffer7592",
    "rebuffer7604",
    "rebuffer7605",
    "rebuffer7607",
    "rebuffer7608",
    "rebuffer7611",
    "rebuffer7612",
    "rebuffer7613",
    "rebuffer7616",
    "rebuffer7619",
    "rebuffer7742",
    "rebuffer7743",
    "rebuffer7744",
    "rebuffer7745",
    "rebuffer7775",
    "rebuffer7776",
    "rebuffer7777",
    "rebuffer7780",
    "rebuffer7781",
    "rebuffer7782",
    "rebuffer7783",
    "rebuffer7806",
    "rebuffer7807",
    "rebuffer7889",
    "rebuffer8058",
    "remap185241",
    "remap185242",
    "remap185243",
    "remap26269",
    "remap26270",
    "remap32833",
    "remap40818",
    "remap40819",
    "remap40820",
    "remap40822",
    "remap40826",
    "remap40830",
    "remap40832",
    "remap40834",
    "remap40857",
    "remap40860",
    "remap41222",
    "remap41224",
    "remap42800",
    "remap42923",
    "remap43594",
    "remap54662",
    "remap54663",
    "remap54664",
    "remap54666",
    "remap54667",
    "remap54835",
    "remap54945",
    "remap63165",
    "remap63343",
    "remap63345",
    "remap63364",
    "remap63365",
    "remap63440",
    "remap63543",
    "remap63544",
    "remap63747",
    "remap63748",
    "remap63880",
    "remap63881",
    "remap64068",
    "remap64069",
    "remap64836",
    "remap64963",
    "remap66634",
    "remap69849",
    "remap69850",
    "remap70233",
    "remap70234",
    "remap70280",
    "remap70281",
    "remap70283",
    "remap70285",
    "remap70309",
    "remap70310",
    "remap70311",
    "remap70312",
    "remap70368",
    "remap70369",
    "remap70390",
    "remap70516",
    "remap70517",
    "u_bank0._2912_",
    "u_bank0._2926_",
    "u_bank0._2931_",
    "u_bank0._2940_",
    "u_bank0._2941_",
    "u_bank0._2942_",
    "u_bank0._2943_",
    "u_bank0._2945_",
    "u_bank0._2946_",
    "u_bank0._2947_",
    "u_bank0._2948_",
    "u_bank0._2954_",
    "u_bank0._2955_",
    "u_bank0._2956_",
    "u_bank0._2957_",
    "u_bank0._2958_",
    "u_bank0._2959_",
    "u_bank0._2961_",
    "u_bank0._2962_",
    "u_bank0._2963_",
    "u_bank0._2970_",
    "u_bank0._2971_",
    "u_bank0._2972_",
    "u_bank0._2973_",
    "u_bank0._2975_",
    "u_bank0._2977_",
    "u_bank0._2978_",
    "u_bank0._2979_",
    "u_bank0._2991_",
    "u_bank0._3147_",
    "u_bank0._3148_",
    "u_bank0._3150_",
    "u_bank0._3151_",
    "u_bank0._3152_",
    "u_bank0._3232_",
    "u_bank0._3233_",
    "u_bank0._3234_",
    "u_bank0._3235_",
    "u_bank0._3237_",
    "u_bank0._3238_",
    "u_bank0._3239_",
    "u_bank0._3240_",
    "u_bank0._3380_",
    "u_bank0._3382_",
    "u_bank0.u_way0.u_ram._198_",
    "u_bank0.u_way0.u_ram._275_",
    "u_bank0.u_way0.u_ram._276_",
    "u_bank0.u_way0.u_ram._277_",
    "u_bank0.u_way0.u_ram._278_",
    "u_bank0.u_way0.u_ram._279_",
    "u_bank0.u_way0.u_ram._280_",
    "u_bank0.u_way0.u_ram._281_",
    "u_bank0.u_way1.u_ram._202_",
    "u_bank0.u_way1.u_ram._276_",
    "u_bank0.u_way1.u_ram._277_",
    "u_bank0.u_way1.u_ram._278_",
    "u_bank0.u_way1.u_ram._279_",
    "u_bank0.u_way1.u_ram._280_",
    "u_bank0.u_way1.u_ram._281_",
    "u_bank0.u_way1.u_ram._282_",
    "u_bank0.u_way2.u_ram._274_",
    "u_bank0.u_way2.u_ram._275_",
    "u_bank0.u_way2.u_ram._276_",
    "u_bank0.u_way2.u_ram._277_",
    "u_bank0.u_way2.u_ram._278_",
    "u_bank0.u_way2.u_ram._279_",
    "u_bank0.u_way2.u_ram._281_",
    "u_bank0.u_way2.u_ram._282_",
    "u_bank0.u_way3.u_ram._273_",
    "u_bank0.u_way3.u_ram._275_",
    "u_bank0.u_way3.u_ram._276_",
    "u_bank0.u_way3.u_ram._277_",
    "u_bank0.u_way3.u_ram._278_",
    "u_bank0.u_way3.u_ram._279_",
    "u_bank0.u_way3.u_ram._281_",
    "u_bank0.u_way3.u_ram._282_",
    "u_bank0.u_way4.u_ram._274_",
    "u_bank0.u_way4.u_ram._276_",
    "u_bank0.u_way4.u_ram._277_",
    "u_bank0.u_way4.u_ram._278_",
    "u_bank0.u_way4.u_ram._279_",
    "u_bank0.u_way4.u_ram._280_",
    "u_bank0.u_way4.u_ram._281_",
    "u_bank0.u_way4.u_ram._282_",
    "u_bank0.u_way5.u_ram._274_",
    "u_bank0.u_way5.u_ram._276_",
    "u_bank0.u_way5.u_ram._277_",
    "u_bank0.u_way5.u_ram._278_",
    "u_bank0.u_way5.u_ram._279_",
    "u_bank0.u_way5.u_ram._280_",
    "u_bank0.u_way5.u_ram._281_",
    "u_bank0.u_way5.u_ram._282_",
    "u_bank0.u_way6.u_ram._274_",
    "u_bank0.u_way6.u_ram._276_",
    "u_bank0.u_way6.u_ram._277_",
    "u_bank0.u_way6.u_ram._278_",
    "u_bank0.u_way6.u_ram._279_",
    "u_bank0.u_way6.u_ram._280_",
    "u_bank0.u_way6.u_ram._281_",
    "u_bank0.u_way6.u_ram._282_",
    "u_bank0.u_way7.u_ram._274_",
    "u_bank0.u_way7.u_ram._275_",
    "u_bank0.u_way7.u_ram._276_",
    "u_bank0.u_way7.u_ram._277_",
    "u_bank0.u_way7.u_ram._278_",
    "u_bank0.u_way7.u_ram._279_",
    "u_bank0.u_way7.u_ram._281_",
    "u_bank0.u_way7.u_ram._282_",
    "u_bank1._2884_",
    "u_bank1._2886_",
    "u_bank1._2887_",
    "u_bank1._2888_",
    "u_bank1._2895_",
    "u_bank1._2896_",
    "u_bank1._2897_",
    "u_bank1._2898_",
    "u_bank1._2899_",
    "u_bank1._2901_",
    "u_bank1._2903_",
    "u_bank1._2904_",
    "u_bank1._2912_",
    "u_bank1._2917_",
    "u_bank1._2918_",
    "u_bank1._2921_",
    "u_bank1._2923_",
    "u_bank1._3033_",
    "u_bank1._3036_",
    "u_bank1._3041_",
    "u_bank1._3046_",
    "u_bank1._3047_",
    "u_bank1._3049_",
    "u_bank1._3050_",
    "u_bank1._3052_",
    "u_bank1._3053_",
    "u_bank1._3269_",
    "u_bank1.u_way0.u_ram._274_",
    "u_bank1.u_way0.u_ram._275_",
    "u_bank1.u_way0.u_ram._276_",
    "u_bank1.u_way0.u_ram._277_",
    "u_bank1.u_way0.u_ram._278_",
    "u_bank1.u_way0.u_ram._279_",
    "u_bank1.u_way0.u_ram._280_",
    "u_bank1.u_way0.u_ram._281_",
    "u_bank1.u_way1.u_ram._274_",
    "u_bank1.u_way1.u_ram._275_",
    "u_bank1.u_way1.u_ram._276_",
    "u_bank1.u_way1.u_ram._277_",
    "u_bank1.u_way1.u_ram._278_",
    "u_bank1.u_way1.u_ram._279_",
    "u_bank1.u_way1.u_ram._280_",
    "u_bank1.u_way1.u_ram._282_",
    "u_bank1.u_way2.u_ram._274_",
    "u_bank1.u_way2.u_ram._275_",
    "u_bank1.u_way2.u_ram._276_",
    "u_bank1.u_way2.u_ram._277_",
    "u_bank1.u_way2.u_ram._278_",
    "u_bank1.u_way2.u_ram._279_",
    "u_bank1.u_way2.u_ram._280_",
    "u_bank1.u_way2.u_ram._281_",
    "u_bank1.u_way3.u_ram._274_",
    "u_bank1.u_way3.u_ram._275_",
    "u_bank1.u_way3.u_ram._276_",
    "u_bank1.u_way3.u_ram._277_",
    "u_bank1.u_way3.u_ram._278_",
    "u_bank1.u_way3.u_ram._279_",
    "u_bank1.u_way3.u_ram._280_",
    "u_bank1.u_way3.u_ram._281_",
    "u_bank1.u_way4.u_ram._274_",
    "u_bank1.u_way4.u_ram._275_",
    "u_bank1.u_way4.u_ram._276_",
    "u_bank1.u_way4.u_ram._277_",
    "u_bank1.u_way4.u_ram._278_",
    "u_bank1.u_way4.u_ram._279_",
    "u_bank1.u_way4.u_ram._280_",
    "u_bank1.u_way4.u_ram._281_",
    "u_bank1.u_way5.u_ram._274_",
    "u_bank1.u_way5.u_ram._275_",
    "u_bank1.u_way5.u_ram._276_",
    "u_bank1.u_way5.u_ram._277_",
    "u_bank1.u_way5.u_ram._278_",
    "u_bank1.u_way5.u_ram._279_",
    "u_bank1.u_way5.u_ram._280_",
    "u_bank1.u_way5.u_ram._281_",
    "u_bank1.u_way6.u_ram._274_",
    "u_bank1.u_way6.u_ram._275_",
    "u_bank1.u_way6.u_ram._276_",
    "u_bank1.u_way6.u_ram._277_",
    "u_bank1.u_way6.u_ram._278_",
    "u_bank1.u_way6.u_ram._279_",
    "u_bank1.u_way6.u_ram._280_",
    "u_bank1.u_way6.u_ram._281_",
    "u_bank1.u_way7.u_ram._274_",
    "u_bank1.u_way7.u_ram._275_",
    "u_bank1.u_way7.u_ram._276_",
    "u_bank1.u_way7.u_ram._277_",
    "u_bank1.u_way7.u_ram._278_",
    "u_bank1.u_way7.u_ram._279_",
    "u_bank1.u_way7.u_ram._280_",
    "u_bank1.u_way7.u_ram._281_",
    "u_sweep._1237_",
    "u_sweep._1238_",
    "u_sweep._1239_",
    "u_sweep._1240_",
    "u_sweep._1241_",
    "u_sweep._1242_",
    "u_sweep._1243_",
    "u_sweep._1244_",
    "u_sweep._1247_",
    "u_sweep._1249_",
    "u_sweep._1250_",
    "u_sweep._1251_",
    "u_sweep._1252_",
    "u_sweep._1253_",
    "u_sweep._1254_",
    "u_sweep._1256_",
    "u_sweep._1257_",
    "u_sweep._1259_",
    "u_sweep._1260_",
    "u_sweep._1372_",
    "u_sweep._1377_",
    "u_sweep._1631_",
    "u_sweep._1662_",
    "u_sweep._1667_",
    "u_sweep._1668_",
    "u_sweep._1687_",
    "u_sweep._1740_",
    "u_sweep._1829_",
    "u_sweep._1830_",
    "u_sweep._1831_",
    "u_sweep._1832_",
    "u_sweep._1835_",
    "u_sweep._1836_",
    "u_sweep._1837_",
    "u_sweep._1838_",
    "u_sweep._1851_",
    "u_sweep._1929_",
    "u_sweep._1930_",
    "u_sweep._1933_",
    "u_sweep._1945_",
    "u_sweep._1946_",
    "u_sweep._1947_",
    "u_sweep._2004_",
    "u_sweep._2005_",
    "u_sweep._2006_",
    "u_sweep._2007_",
    "u_sweep._2070_",
    "u_sweep._2088_",
    "u_sweep._2089_",
]
