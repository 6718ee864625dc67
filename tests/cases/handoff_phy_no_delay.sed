s/ phy\${p}_rdie\${g}\*//
