# Written by scripts/eco/frozen_table.py (make eco1-frozen) from the ECO stage's list of removed cells; do not edit
[frozen]
start = "build/lanes4/tree/build/flow/lze_top/6_final.def"
keep = ["pins", "pin_order", "outline", "placement"]
except = [
  "_047797_",
  "_047864_",
  "_047866_",
  "_059967_",
  "_059970_",
  "_059971_",
  "_059972_",
  "_060447_",
  "_060450_",
  "_060451_",
  "_060452_",
  "_060928_",
  "_060929_",
  "_060930_",
  "_060931_",
  "_060932_",
  "_060933_",
  "_061331_",
  "_061334_",
  "_061335_",
  "_061336_",
  "_063143_",
  "_063144_",
  "_063145_",
  "_063146_",
  "_063617_",
  "_063620_",
  "_063621_",
  "_063622_",
  "_065039_",
  "_065041_",
  "_065042_",
  "_065044_",
  "_065050_",
  "_065665_",
  "_065666_",
  "_065668_",
  "_065669_",
  "_065670_",
  "_066084_",
  "_066086_",
  "_066087_",
  "_066088_",
  "_066093_",
  "_066094_",
  "_066095_",
  "_066433_",
  "_066435_",
  "_066437_",
  "_066439_",
  "_066441_",
  "_066443_",
  "_066447_",
  "_066449_",
  "_066451_",
  "_066453_",
  "_066455_",
  "_066457_",
  "_066461_",
  "_066463_",
  "_069313_",
  "_069315_",
  "_069316_",
  "_069317_",
  "_069318_",
  "_069319_",
  "_069321_",
  "_069323_",
  "_069324_",
  "_069325_",
  "_069327_",
  "_069329_",
  "_069331_",
  "_069332_",
  "_069333_",
  "_069334_",
  "_069335_",
  "_069337_",
  "_069339_",
  "_069341_",
  "_069342_",
  "_069343_",
  "_069344_",
  "_069358_",
  "_069359_",
  "_069360_",
  "_069361_",
  "_069362_",
  "_069363_",
  "_069364_",
  "_069365_",
  "_069373_",
  "_069374_",
  "_069375_",
  "_069376_",
  "_069377_",
  "_069378_",
  "_069379_",
  "_069380_",
  "_069381_",
  "_069382_",
  "_069383_",
  "_069384_",
  "_069385_",
  "_069387_",
  "_069388_",
  "_069389_",
  "_069390_",
  "_069391_",
  "_069392_",
  "_069393_",
  "_069395_",
  "_069396_",
  "_069397_",
  "_069398_",
  "_069399_",
  "_069400_",
  "_069401_",
  "_069403_",
  "_069404_",
  "_069405_",
  "_069406_",
  "_069407_",
  "_069408_",
  "_069409_",
  "_069415_",
  "_069416_",
  "_069417_",
  "_069418_",
  "_069421_",
  "_069422_",
  "_069427_",
  "_069428_",
  "_069429_",
  "_069430_",
  "_069431_",
  "_069432_",
  "_069433_",
  "_069434_",
  "_069435_",
  "_069436_",
  "_069437_",
  "_069438_",
  "_069441_",
  "_069442_",
  "_069443_",
  "_069444_",
  "_069449_",
  "_069450_",
  "_069451_",
  "_069452_",
  "_069453_",
  "_069454_",
  "_069455_",
  "_069456_",
  "_069457_",
  "_069458_",
  "_069459_",
  "_069462_",
  "_069463_",
  "_069464_",
  "_069674_",
  "load_slew19641",
  "load_slew20254",
  "load_slew20258",
  "load_slew22169",
  "load_slew22170",
  "load_slew22171",
  "load_slew22172",
  "load_slew22173",
  "load_slew22174",
  "load_slew22175",
  "load_slew22176",
  "load_slew22177",
  "load_slew22178",
  "load_slew22179",
  "load_slew22182",
  "load_slew22183",
  "load_slew22184",
  "load_slew22185",
  "load_slew22187",
  "load_slew22188",
  "load_slew22191",
  "load_slew22192",
  "load_slew22193",
  "load_slew22194",
  "load_slew22673",
  "rebuffer14498",
  "rebuffer14500",
  "rebuffer14506",
  "rebuffer14509",
  "rebuffer14510",
  "rebuffer14513",
  "rebuffer14515",
  "rebuffer14519",
  "rebuffer14521",
  "rebuffer14530",
  "rebuffer14531",
  "rebuffer14533",
  "rebuffer14534",
  "rebuffer14537",
  "rebuffer14540",
  "rebuffer14542",
  "rebuffer14543",
  "rebuffer14545",
  "rebuffer14546",
  "rebuffer14555",
  "rebuffer16528",
  "rebuffer23825",
  "rebuffer25213",
  "rebuffer25214",
  "rebuffer25215",
  "rebuffer25216",
  "rebuffer25217",
  "rebuffer25218",
  "rebuffer26454",
  "rebuffer26455",
  "rebuffer26531",
  "rebuffer26532",
  "rebuffer26533",
  "rebuffer26534",
  "rebuffer26535",
  "rebuffer26536",
  "rebuffer26537",
  "rebuffer26538",
  "rebuffer26539",
  "rebuffer26540",
  "rebuffer26541",
  "rebuffer26542",
  "rebuffer26543",
  "rebuffer26545",
  "rebuffer27596",
  "rebuffer27597",
  "rebuffer8267",
  "rebuffer8269",
  "rebuffer8270",
  "rebuffer8274",
  "rebuffer8281",
  "rebuffer8283",
  "rebuffer8289",
  "rebuffer8290",
  "rebuffer8297",
  "rebuffer8299",
  "rebuffer8301",
  "rebuffer8309",
  "rebuffer8311",
  "rebuffer8313",
  "remap24769",
  "remap24786",
]
reason = "gates of the released netlist whose every load moved to the changed logic, or whose cone the change replaced, removed by the ECO stage once nothing read them"
