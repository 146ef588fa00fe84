# Written by scripts/eco/frozen_table.py (make eco1-frozen) from the ECO stage's list of removed cells; do not edit
[frozen]
start = "build/lanes4/tree/build/flow/lze_top/6_final.def"
keep = ["pins", "pin_order", "outline", "placement"]
except = [
  "_047864_",
  "_047866_",
  "_059967_",
  "_059970_",
  "_059971_",
  "_059972_",
  "_060447_",
  "_060448_",
  "_060449_",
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
  "_061332_",
  "_061333_",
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
  "_065041_",
  "_065042_",
  "_065044_",
  "_065665_",
  "_065666_",
  "_065668_",
  "_065669_",
  "_065670_",
  "_066048_",
  "_066049_",
  "_066050_",
  "_066084_",
  "_066086_",
  "_066087_",
  "_066088_",
  "_066090_",
  "_066093_",
  "_066094_",
  "_066095_",
  "_066433_",
  "_066434_",
  "_066435_",
  "_066437_",
  "_066439_",
  "_066440_",
  "_066441_",
  "_066443_",
  "_066445_",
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
  "_069419_",
  "_069420_",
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
  "hold41859",
  "load_slew21992",
  "load_slew21993",
  "load_slew22008",
  "load_slew22009",
  "load_slew22017",
  "load_slew22018",
  "load_slew22019",
  "rebuffer10630",
  "rebuffer12273",
  "rebuffer12276",
  "rebuffer12282",
  "rebuffer12286",
  "rebuffer14526",
  "rebuffer14543",
  "rebuffer1466",
  "rebuffer25447",
  "rebuffer25448",
  "rebuffer25449",
  "rebuffer25539",
  "rebuffer25540",
  "rebuffer25541",
  "rebuffer25542",
  "rebuffer25543",
  "rebuffer25544",
  "rebuffer32341",
  "rebuffer32342",
  "rebuffer32343",
  "rebuffer32344",
  "rebuffer32345",
  "rebuffer32346",
  "rebuffer32347",
  "rebuffer32348",
  "rebuffer32349",
  "rebuffer32350",
  "rebuffer32351",
  "rebuffer32352",
  "rebuffer32353",
  "rebuffer32354",
  "rebuffer32355",
  "rebuffer32356",
  "rebuffer32357",
  "rebuffer32358",
  "rebuffer32359",
  "rebuffer32360",
  "rebuffer32361",
  "rebuffer32363",
  "rebuffer32364",
  "rebuffer32365",
  "rebuffer32366",
  "rebuffer32367",
  "rebuffer32368",
  "rebuffer32369",
  "rebuffer32370",
  "rebuffer32371",
  "rebuffer32372",
  "rebuffer32373",
  "rebuffer32374",
  "rebuffer32375",
  "rebuffer32376",
  "rebuffer32377",
  "rebuffer32379",
  "rebuffer32448",
  "rebuffer32449",
  "rebuffer32569",
  "rebuffer32570",
  "rebuffer32571",
  "rebuffer32572",
  "rebuffer32573",
  "rebuffer32574",
  "rebuffer32575",
  "rebuffer32576",
  "rebuffer32577",
  "rebuffer32578",
  "rebuffer32579",
  "rebuffer32580",
  "rebuffer32581",
  "rebuffer32582",
  "rebuffer32583",
  "rebuffer32584",
  "rebuffer32585",
  "rebuffer32586",
  "rebuffer32587",
  "rebuffer32588",
  "rebuffer32665",
  "rebuffer32666",
  "rebuffer32683",
  "rebuffer32684",
  "rebuffer32685",
  "rebuffer32686",
  "rebuffer32687",
  "rebuffer32688",
  "rebuffer32689",
  "rebuffer32690",
  "rebuffer8289",
  "rebuffer8290",
  "rebuffer8316",
  "rebuffer8317",
  "rebuffer8318",
  "rebuffer8331",
  "rebuffer8332",
  "rebuffer8334",
  "rebuffer8335",
  "remap24110",
]
reason = "gates of the released netlist whose every load moved to the changed logic, or whose cone the change replaced, removed by the ECO stage once nothing read them"
