diff --git a/model/check_model.py b/model/check_model.py
index f14d4b3..e0138e3 100644
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -16,7 +16,7 @@ TAPS = [0, -1, -2, -4, -6, -8, -7, -4, 5, 18, 36, 58, 81, 102, 118, 126,
         126, 118, 102, 81, 58, 36, 18, 5, -4, -7, -8, -6, -4, -2, -1, 0]
 
 # Field positions retyped: name, msb, lsb, default
-FIELDS = [("thr15", 7, 0, 40), ("thr30", 15, 8, 40), ("thr_w", 23, 16, 16),
+FIELDS = [("thr15", 7, 0, 40), ("thr30", 15, 8, 40), ("thr_w", 23, 16, 13),
           ("thr_nb", 31, 24, 96), ("thr_cm", 39, 32, 96),
           ("thr_fc", 47, 40, 28), ("thr_be", 55, 48, 64),
           ("w15", 63, 56, 100), ("w30", 71, 64, 100),
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 914f9a0..a7449e8 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -404,13 +404,17 @@ CASES = [
      cell_with_tone(15, -4.0, 0.0, 20.0, 2.0)),
     ("tone_fullscale", "tone at +1.5 MHz, rms 124, noise rms 4, widest P, "
      "expect no decision", tone_full_scale),
+    ("wcdma_missed", "WCDMA at 25 dB SNR, line statistic 15.75, missed at "
+     "thr_w 16", wcdma_case(30, 25.0)),
 ]
 
 # Captures drawn from a fixed seed rather than from their index. With a
 # floor for each numerology, seed 9014 of lte_tone_m4db met the 30 kHz floor
 # alone and was reported as NR 30 kHz, while most seeds at this tone level
-# miss both floors.
-FIXED_SEEDS = {"lte_tone_m4db": 9014}
+# miss both floors. Seed 9026 of wcdma_missed gives a chip-rate line just
+# under the thr_w of 16 that release 2.0 had, so release 2.0 reports no
+# technology for it.
+FIXED_SEEDS = {"lte_tone_m4db": 9014, "wcdma_missed": 9026}
 
 # Captures whose config 0 record names no technology although a cell is
 # present, with the reason
diff --git a/model/ratid_model.py b/model/ratid_model.py
index ea9fca6..ea7b424 100644
--- a/model/ratid_model.py
+++ b/model/ratid_model.py
@@ -28,7 +28,7 @@ DECIMATED_LENGTH = 512
 CONFIG_FIELDS = [
     ("thr15", 0, 8, 40),
     ("thr30", 8, 8, 40),
-    ("thr_w", 16, 8, 16),
+    ("thr_w", 16, 8, 13),
     ("thr_nb", 24, 8, 96),
     ("thr_cm", 32, 8, 96),
     ("thr_fc", 40, 8, 28),
diff --git a/tb/ratid_bench_pkg.sv b/tb/ratid_bench_pkg.sv
index 625f721..27a7976 100644
--- a/tb/ratid_bench_pkg.sv
+++ b/tb/ratid_bench_pkg.sv
@@ -7,7 +7,7 @@ package ratid_bench_pkg;
   `include "cases.svh"
 
   // Case files, relative to the repository root of the build
-  localparam string CASE_DIR = "tests/cases";
+  localparam string CASE_DIR = "build/ratid-2.0.1/src/tests/cases";
 
   // Ring layout
   localparam int RING_BITS = 256;
@@ -18,7 +18,7 @@ package ratid_bench_pkg;
   // Reset value of ring_upd, field by field from floor_depth down to thr15
   localparam logic [CONFIG_BITS-1:0] CONFIG_DEFAULTS = {
     3'd3, 10'd50, 8'd110, 8'd10, 8'd20, 8'd100, 8'd100, 8'd100, 8'd100,
-    8'd64, 8'd28, 8'd96, 8'd96, 8'd16, 8'd40, 8'd40
+    8'd64, 8'd28, 8'd96, 8'd96, 8'd13, 8'd40, 8'd40
   };
 
   localparam int BEATS = 512;
diff --git a/tests/cases/captures.hex b/tests/cases/captures.hex
index e24fd6a..da415df 100644
--- a/tests/cases/captures.hex
+++ b/tests/cases/captures.hex
@@ -18943,3 +18943,515 @@ f377a75f83148ecec693088852a575e2
 840b97bbd3931d8860b07cf4673a2e6e
 e181318b6abe7f07634f2276da77a04d
 75c9791452581778cc73923a83f69eab
+de13d913dd14ec18fc150b1216101612
+f2eafff90e0b171916210c1dfb1be912
+1cf921091e1516150810f702eaf0eae8
+1d0f20051bf713eb10e20edd12df14e9
+0916fb15ed11ea16ee16f91a081a1615
+0f1f101c0f1815121a111d121f15151a
+e70ff8000af219e823e91ff71b091217
+eee7ffe413e119e813f60306f115e519
+fce60ce619e617e80cecfaefecf0e5ea
+181d0e1ffa1ce914dc0adaffdcf4e8ea
+13ed00ebede6e6e8ebf1fefb0f0b1a16
+1415ff07eaf4e0e9ece3ffe314eb1fec
+140afdf7eaeae3e6ebef000016121d1c
+0c15fb14e911e512ef16002012201c19
+171917191314131416111b151f171a17
+dfe2dedfe2e4ebecf9f605020f0c1516
+fb130914111714170e0e0503faf5e8ec
+18f50dfffb0eea14de18db18e114eb13
+16ef03f2efefe3e9eae5fbe50ce719e9
+1315ff07eaf7e3e5ede001e113e61dec
+070af2f8e6e9e7e5f2ef0400140f1c19
+e915f510041016122218261e241d1817
+f6160816171319120e170116f119e618
+e617e917ee18ed11eb15e612e116e716
+1d1d211e1f1918140b0ffb11f113e715
+e405e0f7e4efebebf5f101fc0a0a1316
+1aeb1bf61e0617140d210026f522e916
+e0f4de07e415ec17f61001010cf314e7
+efe6fee80eee16ed16ea08e4fae3e7e8
+1b1a2120211f17180a0cf8fceaf0eae8
+dfdedddde5e2eeeff6fa0001090a1013
+f6f10500110e171413140707f7f7e8ea
+ee21ee25ed22eb15e706e4f7e4ebe8ea
+0f0b02fcf3efe9eae4ebe5f6e707ec16
+1e181b1a161311121117161a1a1a1617
+0fe3fedfeee2e7eaecf8f9040d0e1916
+e611e216e01ae918fa0e060415f518eb
+e4ece1f9e40bea19f21df11bf013ec12
+faf4080511171619101002fff8eeebe5
+14e009e4f6eceaf0e0ebdbe6e0e3eae5
+eaece3fee510e91cf517030910f218e5
+ecf7eb08eb16e91aec10ebfdefeeefe5
+08ecfdeef1f0ebede8e8e7e3e9e1eae7
+ebecf5ef07ed16eb21e822ea21ea13ec
+fb130a0416f316e80fe1fee7f4e9e7eb
+16ec0ce4fce4eae5def4da02de14eb18
+0614f403eaf2e9e6f1e201e40eed16f1
+f3eefbe506e315e61ff325062115161d
+e712e803ecf4ebe9ebe5e8e7e9edebee
+1ddf22db1ce015e907fbfe0aef14ea17
+06f3fa04ee10ea16ed13fa0906fc16ec
+f3ee01f009ef14ec1de620e11ee416ea
+0d0a0200f4f4ebebe3e6e1e2e3e5ede8
+160f150d14111317181a181b181a1614
+13ef15fc15091516151b171e151a1216
+1022122714201615180618f417ed15e9
+f00bfdfe09f116eb1cee1cf819051415
+2110250f21111416071cf81eeb1eeb14
+09ebfcfaf009ea16ec21f71e07191614
+0ff60d071316171a1a111f011def15e7
+eae6f7ea09ec16ee21ea1ee41be215e6
+f71f0620131e19160f09fff9eff0eae7
+ee0cedfcf1eeede8e7eee0f9e008eb17
+0c190114f412ec12e518e41ae51eea19
+16e612e212e115e916f51a041b0f1819
+14201720151a1414140816fe17f519ee
+1811180015f114e711eb10f617081717
+e0e1dedbe2dfede9f8f7030810121618
+fb1309171319151510110406f8faeaeb
+11e808f9f90ceb18e01edd19e015ea12
+dfebda00e214ea1dfa1607030eef15e5
+f3f0ff051115181c16120902faede8e5
+e41be71eeb20ee18ea08e6f9e4e9e9e6
+f81f081e151c17140e10010ef30fe714
+100906faf9efebe8e1eddbfcdd0be916
+e010db10e10dec14fd1b091e11211419
+f6ef06fb10091618151b081ef91be915
+f11df220ee20eb17e706e2f8e3eee8e7
+12e505e3f7e6eaebe3f4e2fce509ed16
+ec1de31fe21ce814f50b050012f316ea
+0ee901e7efe6e5ebe4f2ebffed0cf019
+20e91ce918e811ed11ec17ef1ced1aec
+11e200e3f0e7e6edeaf0fbf10aeb19eb
+ebf4e208df12e817f815070614f61ce9
+efececf1eaf0e8ede9e8ece1f1e4edeb
+0b0afefef3f2eaede3e8e7e6e7e7efe9
+f2f0fdfc090a14151d1c201f1b1d1613
+e8e4efe7eeebeceeebece9eae6e6eae9
+e416e21bea1aee17ef0eee01ebf1e7ea
+fcf40a02120e1618111b0417f614e915
+12ec09f4faefe9ebe0e6dae4dfe3ebea
+e707e4fbe5f2e7ebf7e805e610e715eb
+e9e9e8f4e707ea18ec23ee21ed1dec11
+e5f0e405eb14ec19ed15ee05eef3ece7
+181b1c221c2116180c0700f7f2e9ede6
+1be51ae21be417ed11f510fc0f091412
+e21fdf22e21eeb16f60d02fe0df713eb
+130916f816ef16e80eef04f7f809ea18
+f0f3fcfc0c0a17151d1d1a2016211314
+20ec26ef22ed17ef07e8f6e6eee9eaea
+07e9f9eaefedececededf9e905ea15e9
+eee6fbe50ae814ee20ee25ed1eec15ea
+e320e520e91cea13eb09ebfde8f4eaeb
+f6ee06e914e918ea10ef06faf30be817
+ea14ec06eff4ede8e9e2e3e3e2ebe5ee
+e408e7f7e8e9ede5efefeb00eb14e61b
+19f71bfe190815140c1bff23f320e918
+1a0b1cff18f415ea12e310e412e716ec
+07f3f7feed0be815f21efd1e0a1c1813
+efeef8ef07ec13eb1fe725e620e515eb
+210c25ff21f414eb05e4f7e5efe7eaeb
+0b11ff0fef12ea16eb19f61c08181715
+11f41001110c15141b1e1f1d1b181414
+ebeff7f10af019ea1ee51fe519e613eb
+f50f060215f41ae911e6fee5f1e8eaea
+e719e916ed16ee14ec19e518e11ae615
+1ede22dd1ee318eb09f8fe04f00de817
+eaf4e903e612e919f014fe070af918ea
+0ee302e8f3ecebeee5eae4e7ebe4eee8
+e2fad809df11eb16fa11090415f217e9
+fc1a070c11f913e812df06dbfce1eceb
+16140c02fbede7e4deebd9f9e10dee1b
+0d13fc01edece7e1edebfb000c131a1e
+e40ddcfadfeae5e5f9eb0a011817191b
+21e020db1bdc13e709f9000cf819ef19
+0df7fd06ef11e816eb12f80808fc19ed
+1af019f113f113ed15e719e41ae517ea
+e90ce502e4f3ebecf4e601e310e616e9
+e713e615e712ea13ed17f01aee1bec13
+1f141f101a1315150818fd18f218ec17
+ecf8e906e80ee914f017fc1b0a171515
+0a14fe0cf1f8ebe7e7dfe8dbeae2ebee
+f107fcf70aea14e81bf120ff1d0f1717
+e817e811e90ceb13eb18e71fe81eea1a
+19201f1d1f1617110911fc12f119e91a
+dd16dc04e5f0eee7f8e902f6080a131b
+e911fc000dee1be419ec0cfdf814e71b
+ee0a01f915e71be613f30302f013e31b
+fb160e13191018100f19fb1feb21e61c
+18190d16fe16e912dd14d915de16e81a
+1319011aee18e514eb13fc140e141917
+0ce8f9e4e8e6e5eaeef500ff170e1b16
+e1e5dce3dce6e8e8f7ed0def19ec1aee
+19221923181c13140d0905fefaf3eced
+160e18fd16f116e913ec12f614071316
+1619151a1714181015151618141c1617
+13ed13e714e616e714f217ff16101419
+ec0efafe0af217e81ce61ce817ed13ef
+13151a101c121a130e19fc1bef1be616
+e8f4f8ff0c0c1b16201b1a1c161b1015
+f3ee03ef11ee19e913e701e1efe5e5eb
+1e0928fe22f517ee05e8f4e7e8e6e6ea
+09f1fcfcee0aea16ee20f721051e1414
+13e511e812e914eb18ec1dea1be617e9
+13221327131d151318081afd18f414ee
+f416ff060cf216e61be91bf317081619
+e611e8ffede9ebe5e8ebe700e712e919
+230826f61fe514e608f2fc06f016e81b
+15f402fef10ae611e81df6220a21181a
+17ed00eeecefe2eaebe7ffe315e71bec
+140800feebf6e4edede902e215e71fea
+0feafff5e907e317ef240421141e1d12
+e8fbe309e017e617f50f0a0116f31de8
+f110ec03e9f8e8eceae2efddefdff0e9
+11190219f416e814e213e318ea17eb17
+1deb1be716e513e812f11600190e1917
+040af6fdedf0e9ebefe5feeb0cec17ec
+eaf0f7fa050a1715201d2823241e1416
+fc1d0b24131f1a150f09fef8f0edebed
+130a0bfafaf1ecebdeeed9fadf08ea16
+e6f4e1ffe60aea14f71d04210f1f1616
+e80fe602e6f3e8ebefe4f1e1f0e5eceb
+211723141e1413130816fc1af21aed18
+071cf91bf016ea14ed11f71608171617
+f3edfde809e618e71df223fd210d151a
+ea11ec01eef5eae7e9e4e9e4e6e9eaec
+e2dfe2dae9e0edecedfbee09eb12e713
+f2f603051310181313120609f4fbe5eb
+e7ede9f1ecefecece9e6e5e2e4e3e9eb
+210c23ff1df515eb0ae4fde4f2e6e9eb
+1014000ff012e715ec19f61d09191816
+ebfae303e20de713f1190718141a1916
+1213040af4f9e7eae4dfe7deeee1f0ed
+e107dcf4e0edeaeaf7f30800160f1617
+19ec1cf61a0714130d210425f923ec17
+141a171f161d1615150c14fc12f014eb
+111e1320171b1614190f171113101316
+ec10fdfb0aed18e51dec1df918091419
+211b201a1d1215110815f91aea1ee71a
+ed05edf6e8ebeae8eff0fc000a0f1518
+12ea02f5f707e817e221e327ea21ec15
+e6f8e108e215e915f60f07fd15f016e8
+e712e40ae6fbe8eaeddfefd8eedeece9
+1ee521e51ee315ec0df5fd05f20eec15
+e3e2e1e4e8e3ececf3f1fff209f113e8
+17f51a051912171610120506f8f5ebe9
+1ae719e816ef13ee13ea13e415e217e7
+20171e1b181b1218110e0e0013f319e7
+0e12fe14f016e818ec18fa130a121514
+e0efdcfddd0eea1af71f0c1b16181711
+f4e106e410e916f013ed0ae9fae6e9ea
+ecf2ef02ee10ec18e713e706e3f4e9e9
+eb23ec28ec21ec15e906e9f4e6eaebea
+f115ef03ebf2e8e9e8e9e9f3eb07eb16
+130a06f6f5eae9e8e0f0e303e815ed19
+e518e415e310e810f515041e14201618
+e4e5e2e2e6e2ece8f1f5f102f011ec19
+f31e041e111d1914140c04fef5f4ecec
+dfebe6eaede9efe9ecf1e5fde209e618
+ec12fe0311f51be915e307e3f3e9e5f0
+f5e40ae216e21ae710f6fd06ec13e616
+eee5f2e3eee7ebeae6f1e0f1e2f1e9eb
+13fd060af612ea17e310e406e7f8ebec
+e817e50ce3fce7e9f5df04d913e019eb
+0908faf9efece8e8e8efecfeee0ff017
+ee11f70e06111514211b23201f1f1719
+fbf309ff190c19150c1a001cf11ae918
+0ce604e9f9edeeece3eadee6dfe5eae8
+13170f1b111b1519190c1aff1af012e8
+f81103130d1616151b161b1519121712
+15f70803f80ee716e019e01ae319ed16
+eb17e808e2f8e7e7f5de04df10e31bea
+100dfef9f0e9e6e7e4f0e7ffee0fed18
+1b1e191c1513140f1415181b1c1f181b
+e917e603e4eee8e5f2e602f80d0d191b
+ed11ec00eaece9e4e8eaecffee15ed1d
+0c0901f6f2e7ece7e5efe805eb15ea1a
+161312101210141318181a1f1b211517
+17f81602140e13131618171b1b1c1716
+1f141e0818f811e910df0fdf14e218eb
+10ec02e6eee3e6e9ebf2f80309101917
+0419f507eaf4e7e6f3e002e513ee18f0
+ec14f70204ee13e520ea25fc2411151b
+17101cfd1dea18e40aeefcfff111ec1a
+18e317dc18e017e614fa0f0c1418151c
+1f191c1a171813141209130314f615eb
+0c17fb19ee17e816ec15fb130b131a16
+161a16191416131415101a131e151715
+deedddeae1e6ebe6f7f00700110d1517
+eb15fb090ef418e718e00ae3f9ebe9ef
+f40d06fd13ec19e611efffffef0fe719
+20df25db24de18e804fdf20ce818e818
+03eef900ee0deb18ef14fa0c04fd12eb
+e816f41d061e1618240a28f81fec13e8
+f31304151118171610150413ef11eb10
+22f52604210e1615041af319e916e914
+0a14fc09f0f7ede8eee0f7de07e316eb
+11ec11e611e314e71bf41b041d111719
+100e110014f117e619e41aea19f014ef
+ee1ffa19091316121d141e19191d1519
+1c0c1ffc1fee18e80aecfbfaec0ce81b
+18191b17191316111215101a0e1d1317
+e3e6e0e3e3e4ecebf5f501000c0f1518
+16e618e41ae816ec0ff004eff7edeced
+1519151e151c1516170e15ff12f515ea
+f71d031d0e1a13121911180e16131417
+170e0afcfbede9e7dfecdff9e00bed16
+0b1df918ec13e711f1160019101d1819
+161013fc10ec12e716ed1dfc1f0e1919
+1b1f18191616121011141617191d171a
+e810e5ffe6edeae7f5ed00fa0d0d171a
+e5e4e3dce7e0edeaedf9ef08ed16eb15
+15171a181b1816140f0f0105f2f8e6eb
+14131416151718151415151312161315
+f4f401010d0e16181a17191b15171514
+0c0bfffff6f3ebede6e5e2e1e1e1eceb
+f0eefdfb0908171520201f211c1b1314
+1c1b1e21201e1817080afbfbeeedebea
+e1dfe1dee5e5eeedf7f800010a071413
+11ee16ff190f161a13170209f3f8e9e6
+e517f81b0b1e1b181e0b1dfa17ed11e7
+ecf901061311191713190216ef12e311
+f616070917f91dea10e1fdddeae1e5eb
+e80ce9fbebeaefe7e9efe401e110e617
+1a191e131e1319110d15fb1bf11fe818
+e2e9dfe4e4e4eceaf7f400030b0f1618
+1ae51ae419e916eb0bee02f0f5eeebee
+1d131d19171c1617140f110113f113e7
+ebeee8fee30dea1af11bff1a0c131512
+0e1d0020f120e816e509e8f9edebece9
+1ae11be416e50fec15f618001d091712
+ee15e918e41ae917f10dfe0210f518e8
+12180518f416e714e313e614ed12ef14
+ec1de21ee21aea10f311041013151818
+e611e802ebf2e9e7eee9ecf8f00bee19
+e004e2f3e8e8efe9eff0ef06ea11ea17
+ede9fef30d041a1415240a27f824e815
+fef10e02171319190f12fc04ecf1e5ea
+181b0e20fd1eea19e009daf8dee8eae7
+101dff1feb1ae413ed0efb0f0f0f1816
+0d17fa03e7f0e5e5ede903f714071b1a
+1c0e1bfb13ed14e713ef18001e131c1c
+05def6d9ecdde9e9f0f9fe0c0e16171a
+ece8f4fa050d1618211a240b22fb15eb
+fdef0aff1714171c0d130001f1eee7e4
+16f50d0af91ae91edc10dbffe1ebe8e5
+0aeff9eeebefeaeeeee6fee00ede17e5
+180f170011f111eb17e81de61de619ea
+e21ede1be116eb10f6110518101c1619
+f918070314ef14e312e707f7f70ced1c
+14150a00faece7e4deecdeffe014eb1d
+e90ce7f7e4e9e9e4f5ef02020f16191d
+0914fa0ff010eb13e716e91eed1fea1a
+ebf3f6ff050b1615201a231c1f1a1415
+fae607eb14ea19ec0eecffe8f0e5e9e9
+101b0523f81eeb15e00adefee1f1eae8
+1cec1ae916e913eb14f216fe16091515
+080df900ebf3e8e8f2e4fde80bec16ed
+f314fb0f081113131d17251a211c1818
+eff3effff10de815e51be71ce819ee14
+0fe703e9f2edeaefe2ebe4e7e7e5ebe9
+1c171918151d1319150c18fe1bf118e8
+ea13e914e417e716f01702160e101a13
+0ef5fd03f10de815e519e819eb19ef13
+140c110313f513ec17e31ee21be316ea
+f71402130d15151618161c1a191a1816
+11160614f811ed15e016df16e216ed15
+e21ddf1adf17eb13f914061312151618
+1cec20ea18e712e60af000fff60eed18
+ef15eb06e7f3e8e7f0e2fce70eea16ee
+16e807e3f6e1e7e7e0f5e205eb13ef1a
+03eaf4e7e8e9eceaf1eb03ed0fed15eb
+e8e4f4e506e717ee22ee24ee21eb17e9
+ecf5ff051215181816130405f0f9e6e8
+efe603e716ec1dee13ebfee5ede4e6e8
+f61f0720181e1e160f0bfcfeeaefe3ea
+dfe8e2e8eee6f1eceff6e8fee00be515
+ede7fdea10ea1bea16ee09edf6efe5e7
+f7e909e919e919e910edf9edecebe8eb
+07e802e7f8e7edebe5ede0efe0ece6e9
+eb20f82407201714200721fd1af112ec
+17071bf91df118ec0beffef8ee08e814
+13e615f31805171716231425121d1214
+f5ed01fe0f12151819171a0615f113e7
+0df8fe09f317ec1be50fe1fce2edeae7
+f40eff040bf816ee1be21ddd1cde16e7
+101b0317f514e913e114e11ae217ec16
+1beb19e718e411e713f217011b0f1818
+030cf800edf4e8e7eee6fee90ceb16ec
+e812f210071317152619271b1f1c1516
+f4f404fe120c1614101b021cf319e714
+21eb26ef23ed19eb07e7f4e6e8e7e8ea
+09ecfbeff1ededebeeeaf7e906ea15ea
+170b11fd10f112ea19e71de61eea15ed
+1ff21bfd170a1214111e1321161f1a15
+12edfff1f0efe4e8e9e6f6e40be51aec
+eb0ae600e3f1e7ebf7e507e417e618ec
+0ef1fcfef00be618e71ee922ee1bed14
+f9e404e60be813ee1bee1fea1de917e7
+13f60807f814e81ae014de04e3f6ebe8
+edede7f1e4f2e9edf2e705e211e218e9
+150c05fff4f3e6ece4e5e9e4ebe5eeea
+e918e514e213e812f415051b13191c15
+081efa1ef016ea12e911eb12ea17ec17
+ec13f7000af017e61fe924fa1f0c1619
+16ed1be71be216e70cf3ff06ef17eb1b
+f519040810f616e618df16e513ec12f2
+0f0e05fcf9efece7e1ebdd00e410ea1a
+1ae019d816dd14ec11fa170c18171718
+06f0f7feea0de816f015fd0a0bfa18ea
+eb18f41d04201618200c25fb20eb15e7
+f7f40a05161318190e180213f210e911
+ed07ef01eff5eeede8e5e2e1dfe4e8ea
+08ebfcf9f309ed17e920e621e61dea15
+ef18f61d071b1518210a23fc1eef14e9
+1f182516201712190614f912ee12ea13
+0b16fc15f018e916eb14fa1607141614
+161414111014121717181c161d141815
+1cf31afd170c1217111b171a16191613
+eaeae6e8e7ece9ecf2ecffe80ee515e9
+e920e824ea1eeb16ed08eff9ecf2edea
+e00ee201e7f2eee9f1edeff7ea08eb16
+f1dcffd812dd18eb15fd090bf716e817
+17ee1efe1f0d181a0a17fa0eeafde5ea
+1ffe200e1a151518100b0efc11ef14e8
+1018ff0bf0fce8e9ebdcf5d809de16eb
+e910e0fce0efe4e5f5ee08fd160e1a18
+ede5ebe1e8dce8e9eaf8ef0af116f019
+09e702e3f4e4eae9e6f0e4f2e7f1edee
+111b0f1b121b15141a0c1dff19f717ea
+ef20fc1e091b15151d0f1e101a121715
+221127001ff112e603eaf8f6ec09eb17
+15e804e3f2e0e7e6e8f4f40906151617
+0aeaf7e9eaeae7ebf0ee03ef10f019ed
+1ae216e512e910ec18ee1eee1deb1bea
+e7f8e40ae314e916f412040211f719e8
+211523061bf914ea06e0fedcf7e1eeea
+0ee502e0f0dfe8eaeaf8f60707121814
+e620e320e11ce813f709090114f518ed
+e709e7f9e6edeaeaeeecf1fbf109ed19
+1ff022fa1d0914160a1eff21f21eee14
+eee1eae4e8eceaefefedfeea0ae918e8
+17ed05fff510e617e216e308ebf5efe6
+12f6ff05ed18e31beb11fffc0fec1be6
+08e5f6e7e8ece6f0f3eb03e314df1ce6
+1116101a101b1419180e1ffe20ef18e8
+f41001130d1616161b151a161c131612
+ecf0effdec0ceb18e71ee61ae617e913
+eae8e9e7ebebefebedeaebe8e7e5e7ea
+e11ee220e81eee15f10beefcecf2e7ec
+f3ea01e711e816eb14f108fff608e719
+1f0825fb24f018eb04e8f6eae8e9e8ec
+06e9f9f6ed0aec17ef25f721061f1114
+edf4f60405141519231123011cf415e9
+1ae31ce51bef14f00aecfee3f1e4ece5
+1ff720091a16141a11100f0112f017e8
+150804fff0f7e3ebeae3f6de0ae118e7
+12ec01fbeb07e116ec21ff21131c1b14
+0f19fc1ce91ee418ee0c02fd15ee1dea
+e419de16dc16e615f7140b1217141a17
+161e171b191915120d140511fa14eb16
+f51504030ff118e719e718f616091418
+e90cedf8eee9f0e6ebefe500e214e91b
+e11be315e911ef13ee16ed1ce91fe71c
+f5e303e114e117e913f50704f50fe617
+e523e723ec1aed14eb06e8ffe2f7e8ef
+fa12090512f216e60ee803f4f409e819
+16040ff3fae7e9eadef2d903e110ec19
+0dedfef4f004e811ee23fc280e221816
+def5db08dd16e917fb110d0116f316e8
+efebfff00ef117ec18e90de3fae1e9e7
+f4eb08eb18ed1ded10ebfde9eee7e7e8
+e2ece6eaeeebf2edede8e5ebe0eae5ec
+f00c00ff11f319e915e605eaf5e7e5ec
+20f82500210a1815071bf921eb1fe715
+0c11fe03eef5eae9eae1f8e106e516ee
+191c161c1316121314151a171c1a1815
+e90ae6f7e6eae8e8f4ef02fd130b1617
+e5f5e6fee60ae816ec1def23ee21ea17
+180f1b031bf514ea0ae1ffe0f3e6ebef
+1c1a1f171a1614121214101812191618
+0fe8fde3eee4e8e9eef4fc030a0e1916
+1fe71ce414e611eb14ed19ed1fee1ceb
+12200123ee1ee512ea07f8fd0df31bed
+070cf5fce8efe8e9f2ed03f815091a16
+ed14f712051213152017251a251f181a
+171a1e181c1918150c13fd16f016ec16
+0fe013e119e11bed18f91403120e1215
+eaf3fc01080e1b1721141f0a18fa12e8
+fa1c0b23162315160e0700f5eeeae8e9
+16e30de3fae7eaebddf5d9fde10ae911
+0714f716ec1ae815f311ff0310f518e7
+f4ef00fd090b14181c1c241c23171912
+0a1a011cf51cea18e30ce2fae8edebe9
+f016fe170d1717181e1320111b111412
+df1ae31aeb17ef14ed14e812e817e816
+eee4fce10ee41aea17f80902f710e616
+f31e081f171a1a140f0afc01eef6e6ec
+f1ebf2e8f1e6ebeae6f2e1fce308eb17
+160b07fbf9f2e6ece0e8e0e9e5eaecec
+0bf2fcfdee0be813ef1dff21101e1617
+daf2d5f0dfece9e7fbe60de416e818eb
+eb15fb090df719e616e00fe1fce7eaed
+f20705f513ea1de812f1ff01ed12e817
+1ef526fc240a1712071df524e61fe716
+06eef9f1f0ecefeaf1e9f8e306e712eb
+e809f5ff04f218ed23e626e61ee614eb
+f6ef06f9130a1815101f0321f31de913
+ec1df124ef1eef1ae908e3fbe1f0e7ea
+ede9efe5ece8eaebe8f2e8fcea07ea14
+13ed07ebf4e6e9eae3ebe4eeeaecebea
+eaf2e3efe2ebeae8f2e904e812ec19ed
+0b18fb09eff7e8e6e7dee9e1ece8eded
+f51002020bef14e61bee1ffd1e0e191a
+130907f6f6e6e8e7e1f2e204e616ed1b
+e5f3e000e109ea14f81d05221320181b
+1e0d21021cf514ea09e200e3f8e7eeed
+0918f815ed12eb12ef17fa18091b1c17
+f31ffc1e09171311201321131d16141a
+eb10eb00edf3ebe9e9eaeaf9e80be91b
+e8e7e6e0eae0eae7ecf6eb08eb13eb18
+23e623e31be513ea09effdf1f4efeded
+1617051df01be717e90bf5010af419eb
+10130015ec16e415eb17fd1412131a13
+08f1f5feea0de416f01c031815161b13
+f7e5fee809ec12ed1bec23e822e419e7
+08140019f51beb1ae510e501e4f1eee8
+eff3fa01090f15181e1b20151d141212
+1dee22ef1eef16ea09e7f8e5ede5ebe9
+ef11eb02e7f4e8e8eee5fae609e816ed
+151e081bf614e813e314e516ea1aef19
+050bf3f9e8ece9e9f4ef02fb110b1819
+e9eff5fd06081714221d252322201716
+f0e002e513ea1aee16ee05eaf3e8e8ea
+f7e90afc17111a1c1019fd08ecf4e6e5
+e8ebecfff017f01de612df02e1ede6e4
+def0e304e815ee1cf011ecffe6e9e5e4
+ef1e0023102017181a080cf9f5e6e7e5
+1bea21e61ee516ec0af2f9ffeb09e713
+20f11deb1cea14e712ea0fec11ee16ec
+10160009eff6e8e6eae1f7e109ea18ee
+eb0ce3fde0eee5e6f5ed06ff150e191a
+0ae0fed9efdde8e8e6fbec0ced16f116
+f4f9fe060a1113121f1222071efb17ec
+ee13f008eef9eae8e7dee6dce3e2eaea
+0b1cfc19f018ec13e710e517e718ea15
+f40400f60cec15e91bef1ffe1c081517
+0ae8fef3f408eb15e520e127e521ea15
+e8ebf5fe07121a1b221523031bf215e8
+edecfd001414191f151503fef0eae6e2
+f5f4090414161c1c1113fdfeeceae5e3
+e71aea21ee22ed18ec0ce4f7e1e7e5e5
+21e81ee821e616ea09f4fcffef07e912
+0ceffcedefe9e9e8ece9f9ec0aed17ec
+1d18190913f612e616e119e21ee91bef
+0f11faffebede5e6edecfefd0d111d1d
+1ee71ae214e311e914f51a071c14181a
+09e9f8e8ebe8e8e9efedfcf00cef18ee
+f5e2fce307e715ea1cf123ec21ed17ec
+f5eef102ec10eb18e517e605e7f3ede9
+151d0921f81ee717e108dff7e7ebede6
+0ee5fde2ece7e7eaeef3fd010e0a1611
diff --git a/tests/cases/cases.svh b/tests/cases/cases.svh
index 42a891c..826d53c 100644
--- a/tests/cases/cases.svh
+++ b/tests/cases/cases.svh
@@ -1,5 +1,5 @@
 // Generated by model/gen_cases.py; do not edit.
-localparam int NCAP = 37;
+localparam int NCAP = 38;
 localparam int NCFG = 22;
 localparam int NEDGE = 7;
 localparam int EDGE_CONFIG = 8;
diff --git a/tests/cases/cases.txt b/tests/cases/cases.txt
index 13d1e1e..be9ceed 100644
--- a/tests/cases/cases.txt
+++ b/tests/cases/cases.txt
@@ -76,6 +76,8 @@ Captures (header, name, purpose, decision under config 0)
    code 0 (none), offset 0, score 0, flags -
 36 ca900024 tone_fullscale    tone at +1.5 MHz, rms 124, noise rms 4, widest P, expect no decision
    code 0 (none), offset 0, score 0, flags -
+37 ca900025 wcdma_missed      WCDMA at 25 dB SNR, line statistic 15.75, missed at thr_w 16
+   code 2 (WCDMA), offset 0, score 100, flags fw
 
 Known misses under config 0 (name, reason)
 
@@ -91,7 +93,7 @@ Configurations (index, name, purpose)
  2 strict                 strict thresholds, min_score equal to a plain weight
    thr15=120 thr30=120 thr_w=40 thr_nb=112 thr_cm=72 thr_fc=60 thr_be=160 min_score=100
  3 random                 random fields, random bits 255 to 125
-   thr15=75 thr30=80 thr_w=21 thr_nb=81 thr_cm=55 thr_fc=53 thr_be=81 w15=97 w30=82 w_wcdma=70 w_gsm=47 w_fcch=131 w_burst=126 w_nbiot=6 min_score=60 floor_depth=1
+   thr15=75 thr30=80 thr_w=19 thr_nb=81 thr_cm=55 thr_fc=53 thr_be=81 w15=97 w30=82 w_wcdma=70 w_gsm=47 w_fcch=131 w_burst=126 w_nbiot=6 min_score=60 floor_depth=1
  4 min_score_101          defaults with min_score one above a plain weight
    min_score=101
  5 lenient                low prefix and line thresholds, equal weights
diff --git a/tests/cases/configs.hex b/tests/cases/configs.hex
index 7a1db86..e8f08ad 100644
--- a/tests/cases/configs.hex
+++ b/tests/cases/configs.hex
@@ -1,23 +1,23 @@
 // Generated by model/gen_cases.py; do not edit.
-000000000000000000000000000000000c326e0a1464646464401c6060102828
-000000000000000000000000000000000c32461923508c825a401c6060102828
+000000000000000000000000000000000c326e0a1464646464401c60600d2828
+000000000000000000000000000000000c32461923508c825a401c60600d2828
 000000000000000000000000000000000c646e0a1464646464a03c4870287878
-207473b706e7df8e1eb1c66e79f74d60a43c067e832f4652615135375115504b
-000000000000000000000000000000000c656e0a1464646464401c6060102828
+207473b706e7df8e1eb1c66e79f74d60a43c067e832f4652615135375113504b
+000000000000000000000000000000000c656e0a1464646464401c60600d2828
 000000000000000000000000000000000c326e0a1464646464401c6060081414
-0000000000000000000000000000000000326e0a1464646464401c6060102828
-000000000000000000000000000000001c326e0a1464646464401c6060102828
+0000000000000000000000000000000000326e0a1464646464401c60600d2828
+000000000000000000000000000000001c326e0a1464646464401c60600d2828
 000000000000000000000000000000000c326e0a14646482641b028d1700fc0f
 000000000000000000000000000000000c326e0a14646464641c038c1601fd10
 000000000000000000000000000000000c326e0a14646464821f008c150106fb
 000000000000000000000000000000000c326e0a146464646420018b140207fc
 000000000000000000000000000000000c326e0a14646482641b006d2f1a1414
 000000000000000000000000000000000c326e0a14646464641c016c2e1b1515
-000000000000000000000000000000000c326e0a14646482641038417e102828
-000000000000000000000000000000000c326e0a14646464641139407d102828
-000000000000000000000000000000000c326e0a14646482648a11567e109a91
-000000000000000000000000000000000c326e0a14646464648b12557d109b92
-000000000000000000000000000000000c326e0a14646464826f1c947e105eed
-000000000000000000000000000000000c326e0a1464646464701c937d105fee
+000000000000000000000000000000000c326e0a14646482641038417e0d2828
+000000000000000000000000000000000c326e0a14646464641139407d0d2828
+000000000000000000000000000000000c326e0a14646482648a11567e0d9a91
+000000000000000000000000000000000c326e0a14646464648b12557d0d9b92
+000000000000000000000000000000000c326e0a14646464826f1c947e0d5eed
+000000000000000000000000000000000c326e0a1464646464701c937d0d5fee
 000000000000000000000000000000000c326e0a1464646482211c9c1204100f
 000000000000000000000000000000000c326e0a1464646464221c9b1105100e
diff --git a/tests/cases/expected.hex b/tests/cases/expected.hex
index 4d3c59d..409c912 100644
--- a/tests/cases/expected.hex
+++ b/tests/cases/expected.hex
@@ -36,6 +36,7 @@ ca9000216a719200
 ca90002200000000
 ca90002300000000
 ca90002400000000
+ca90002540019080
 ca9000006f216a00
 ca90000164a16a00
 ca90000260716a00
@@ -73,6 +74,7 @@ ca9000216a716a00
 ca90002200000000
 ca90002300000000
 ca90002400000000
+ca90002540023080
 ca9000006f219200
 ca90000164a19200
 ca90000200000000
@@ -110,12 +112,13 @@ ca9000216a719200
 ca90002200000000
 ca90002366e19200
 ca90002400000000
+ca90002500000000
 ca9000006f218600
 ca90000164a18600
 ca90000200000000
 ca90000387a14900
 ca90000482114900
-ca90000500000000
+ca90000540011880
 ca900006aa219f40
 ca90000700000050
 ca900008aa819f48
@@ -147,6 +150,7 @@ ca9000216a718600
 ca9000226e418700
 ca90002366e18600
 ca90002400000000
+ca90002500000000
 ca90000000000200
 ca90000100000200
 ca90000200000200
@@ -184,6 +188,7 @@ ca90002100000200
 ca90002200000000
 ca90002300000000
 ca90002400000000
+ca90002500000080
 ca9000006f219200
 ca90000164a19200
 ca90000260719200
@@ -221,6 +226,7 @@ ca9000216a719300
 ca90002200000000
 ca90002300000000
 ca90002400000000
+ca90002540019080
 ca9000006f219200
 ca90000164a19200
 ca90000260719200
@@ -258,6 +264,7 @@ ca9000216a719200
 ca90002260619300
 ca90002366e19300
 ca90002400000000
+ca90002540019080
 ca9000006f219200
 ca90000164a19200
 ca90000260719200
@@ -295,6 +302,7 @@ ca90002100000000
 ca90002200000000
 ca90002300000000
 ca90002400000000
+ca90002540019080
 ca900000400192b8
 ca9000012001bae8
 ca900002400192b8
@@ -332,6 +340,7 @@ ca90002140019288
 ca900022400190a8
 ca900023200190e0
 ca900024400190a8
+ca900025200192e0
 ca9000006f219228
 ca900001200192e0
 ca900002400192b8
@@ -369,6 +378,7 @@ ca90002140019288
 ca90002200000028
 ca900023200190e0
 ca90002400000028
+ca900025200190e0
 ca9000002001e170
 ca9000012001e1f0
 ca900002400190b0
@@ -406,6 +416,7 @@ ca90002140019088
 ca90002200000028
 ca9000232001e0f0
 ca90002400000020
+ca900025200191e0
 ca9000002001e170
 ca900001200191e0
 ca900002400190b0
@@ -443,6 +454,7 @@ ca90002140019088
 ca90002200000028
 ca90002320019060
 ca90002400000020
+ca900025200191e0
 ca9000006f219218
 ca90000164a19218
 ca90000260719218
@@ -480,6 +492,7 @@ ca90002185c20b08
 ca90002200000008
 ca9000232001e070
 ca90002400000008
+ca90002520019060
 ca9000006f219218
 ca90000164a19200
 ca90000260719218
@@ -517,6 +530,7 @@ ca9000216a719308
 ca90002200000008
 ca90002320019060
 ca90002400000008
+ca90002520019060
 ca9000006f219208
 ca90000164a19208
 ca90000260719208
@@ -554,6 +568,7 @@ ca9000216a719208
 ca90002200000008
 ca90002300000008
 ca90002400000008
+ca90002540019088
 ca9000006f219208
 ca90000164a19208
 ca90000260719208
@@ -591,6 +606,7 @@ ca9000216a719208
 ca90002200000008
 ca90002300000008
 ca90002400000008
+ca90002540019088
 ca9000006f119200
 ca90000164a19200
 ca90000200000000
@@ -628,6 +644,7 @@ ca9000216a719200
 ca90002200000000
 ca90002366e19200
 ca90002400000000
+ca90002540019080
 ca9000006f119200
 ca90000164a19200
 ca90000200000000
@@ -665,6 +682,7 @@ ca9000216a719200
 ca90002200000000
 ca90002366e19200
 ca90002400000000
+ca90002540019080
 ca9000006f120a20
 ca90000100000020
 ca90000200000020
@@ -702,6 +720,7 @@ ca9000216a720a00
 ca90002200000020
 ca90002366e20a20
 ca90002400000020
+ca900025400190a0
 ca9000006f119220
 ca90000100000020
 ca90000200000020
@@ -739,6 +758,7 @@ ca9000216a719200
 ca90002200000020
 ca90002366e19220
 ca90002400000020
+ca900025400190a0
 ca90000020019260
 ca90000120019360
 ca90000260720a20
@@ -776,6 +796,7 @@ ca9000216a720ba8
 ca90002200000028
 ca90002320019060
 ca90002400000020
+ca900025200193e0
 ca90000020019260
 ca90000120019360
 ca90000260819220
@@ -813,3 +834,4 @@ ca900021aa71b840
 ca90002200000028
 ca90002320019060
 ca90002400000020
+ca900025200193e0
diff --git a/tests/cases/headers.hex b/tests/cases/headers.hex
index aea7587..4a6ca5f 100644
--- a/tests/cases/headers.hex
+++ b/tests/cases/headers.hex
@@ -36,3 +36,4 @@ ca900021
 ca900022
 ca900023
 ca900024
+ca900025
