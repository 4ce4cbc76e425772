diff -ruN a/bsdl/satipo_chip.bsd b/bsdl/satipo_chip.bsd
--- a/bsdl/satipo_chip.bsd
+++ b/bsdl/satipo_chip.bsd
@@ -86,7 +86,7 @@
     attribute INSTRUCTION_PRIVATE of satipo_chip : entity is "MBIST";
 
     attribute IDCODE_REGISTER of satipo_chip : entity is
-        "0011" &              -- version
+        "0100" &              -- version
         "0101101001110000" &  -- part number
         "00000000000" &       -- manufacturer
         "1";
diff -ruN a/scripts/gen_bsdl.py b/scripts/gen_bsdl.py
--- a/scripts/gen_bsdl.py
+++ b/scripts/gen_bsdl.py
@@ -10,7 +10,7 @@
 PIN_MAP_NAME = "LOGICAL_PADS"
 INSTRUCTION_LENGTH = 4
 INSTRUCTION_CAPTURE = "0001"
-IDCODE = 0x35A70001
+IDCODE = 0x45A70001
 TCK_MAX_HZ = 10.0e6
 COMPLIANCE = (("test_mode", "0"), ("scan_en", "0"))
 TAP_PORTS = {"tck": "TAP_SCAN_CLOCK", "tms": "TAP_SCAN_MODE", "tdi": "TAP_SCAN_IN",
