// Chains of the bad layout: too few, unbalanced, one flop left out
STIL 1.0;
ScanStructures {
  ScanChain "chain0" {
    ScanLength 3;
    ScanIn "scan_in[0]";
    ScanOut "scan_out[0]";
    ScanEnable "scan_en";
    ScanMasterClock "clk";
    ScanCells
      "f0"
      "f2"
      "f1"
    ;
  }
  ScanChain "chain1" {
    ScanLength 1;
    ScanIn "scan_in[1]";
    ScanOut "scan_out[1]";
    ScanEnable "scan_en";
    ScanMasterClock "clk";
    ScanCells
      "f3"
    ;
  }
}
