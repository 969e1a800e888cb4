<?xml version="1.0" encoding="utf-8"?>
<klayout-macro>
 <category>drc</category>
 <interpreter>dsl</interpreter>
 <dsl-interpreter-name>drc-dsl-xml</dsl-interpreter-name>
 <text>
source($in_gds)
report("deck that stops on an error", $report_file)
threads(1)
m2 = input(20, 0)
m2.width(18.nm).output("M2.W.1", "M2.W.1 : Min. width of M2 : 18nm")
m2.no_such_operation(18.nm).output("M2.S.1", "M2.S.1 : Min. spacing of M2 : 18nm")
</text>
</klayout-macro>
