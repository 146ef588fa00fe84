# Written by scripts/eco/frozen_table.py (make eco1-frozen) from the ECO stage's list of removed cells; do not edit
[frozen]
start = "build/lanes4/tree/build/flow/lze_top/6_final.def"
keep = ["pins", "pin_order", "outline", "placement"]
except = [
  "_047864_",
  "_047866_",
  "_050454_",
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
  "hold26759",
  "hold26762",
  "hold41031",
  "hold42388",
  "hold42629",
  "hold43718",
  "hold43737",
  "load_slew19946",
  "load_slew19947",
  "load_slew20997",
  "load_slew20998",
  "load_slew20999",
  "load_slew21000",
  "load_slew21001",
  "load_slew21944",
  "load_slew21945",
  "load_slew21946",
  "load_slew21947",
  "load_slew21948",
  "load_slew21949",
  "load_slew21950",
  "load_slew21951",
  "load_slew21952",
  "load_slew21953",
  "load_slew21954",
  "load_slew21958",
  "load_slew21959",
  "load_slew21960",
  "load_slew21961",
  "load_slew21962",
  "load_slew21963",
  "load_slew21964",
  "load_slew21965",
  "load_slew21966",
  "load_slew21967",
  "load_slew21968",
  "load_slew21969",
  "load_slew21970",
  "load_slew21971",
  "load_slew21972",
  "load_slew21973",
  "load_slew21974",
  "load_slew24707",
  "load_slew24708",
  "load_slew41414",
  "load_slew41417",
  "rebuffer10618",
  "rebuffer12270",
  "rebuffer12271",
  "rebuffer12272",
  "rebuffer12273",
  "rebuffer12274",
  "rebuffer12275",
  "rebuffer12277",
  "rebuffer12278",
  "rebuffer12279",
  "rebuffer12280",
  "rebuffer12281",
  "rebuffer12283",
  "rebuffer12284",
  "rebuffer14462",
  "rebuffer14463",
  "rebuffer14464",
  "rebuffer14465",
  "rebuffer14466",
  "rebuffer14467",
  "rebuffer14469",
  "rebuffer14470",
  "rebuffer14471",
  "rebuffer14472",
  "rebuffer14473",
  "rebuffer14474",
  "rebuffer14478",
  "rebuffer14479",
  "rebuffer8282",
  "rebuffer8283",
  "rebuffer8284",
  "rebuffer8285",
  "rebuffer8286",
  "rebuffer8288",
  "rebuffer8289",
  "rebuffer8291",
  "rebuffer8292",
  "rebuffer8296",
  "rebuffer8298",
  "rebuffer8299",
  "rebuffer8300",
  "rebuffer8301",
  "rebuffer8303",
  "rebuffer8305",
  "rebuffer8306",
  "rebuffer8307",
  "rebuffer8309",
  "rebuffer8311",
  "rebuffer8315",
  "rebuffer8318",
  "rebuffer8325",
  "rebuffer8327",
  "rebuffer8328",
  "remap23978",
  "remap24009",
]
reason = "gates of the released netlist whose every load moved to the changed logic, or whose cone the change replaced, removed by the ECO stage once nothing read them"
