# STIL pattern writer

WRAP = 128


def quoted(name):
    return '"%s"' % name


def group(names):
    return "'" + "+".join(quoted(n) for n in names) + "'"


def data(text, indent):
    if len(text) <= WRAP:
        return text
    pad = "\n" + " " * indent
    return pad.join(text[i:i + WRAP] for i in range(0, len(text), WRAP))


class Writer:
    def __init__(self, handle, top, clock, scan_enable, setup, inputs, outputs, chains, lmax, note):
        self.out = handle
        self.clock = clock
        self.pi = [name for name in inputs if name != clock]
        self.po = list(outputs)
        scan_outputs = {c["scan_out"] for c in chains}
        self.fo = [name for name in outputs if name not in scan_outputs]
        self.chains = chains
        self.lmax = lmax
        write = handle.write

        # header and signals
        write("STIL 1.0;\n\n")
        write("Header {\n")
        write('   Title "%s stuck-at patterns";\n' % top)
        write("   Ann {* %s *}\n" % note)
        write("}\n\n")
        write("Signals {\n")
        for name in inputs:
            write("   %s In;\n" % quoted(name))
        for name in outputs:
            write("   %s Out;\n" % quoted(name))
        write("}\n\n")
        write("SignalGroups {\n")
        write('   "_pi" = %s;\n' % group(self.pi))
        write('   "_po" = %s;\n' % group(self.po))
        write('   "_si" = %s;\n' % group([c["scan_in"] for c in chains]))
        write('   "_so" = %s;\n' % group([c["scan_out"] for c in chains]))
        write('   "_fo" = %s;\n' % group(self.fo))
        write("}\n\n")

        # timing
        write("Timing {\n")
        write('   WaveformTable "_default_WFT_" {\n')
        write("      Period '20ns';\n")
        write("      Waveforms {\n")
        write("         %s { 0 { '0ns' D; } }\n" % quoted(clock))
        write("         %s { P { '0ns' U; '10ns' D; } }\n" % quoted(clock))
        write("         \"_pi\" { 01 { '2ns' D/U; } }\n")
        write("         \"_po\" { LHX { '0ns' X; '16ns' L/H/X; } }\n")
        write("      }\n")
        write("   }\n")
        write("}\n\n")
        write('PatternBurst "_burst_" {\n   PatList { "_pattern_"; }\n}\n\n')
        write('PatternExec {\n   PatternBurst "_burst_";\n}\n\n')

        # scan structures
        write("ScanStructures {\n")
        for chain in chains:
            write('   ScanChain "chain%d" {\n' % chain["index"])
            write("      ScanLength %d;\n" % len(chain["cells"]))
            write("      ScanIn %s;\n" % quoted(chain["scan_in"]))
            write("      ScanOut %s;\n" % quoted(chain["scan_out"]))
            write("      ScanInversion 0;\n")
            write("      ScanCells\n")
            for cell in chain["cells"]:
                write("         %s\n" % quoted(cell))
            write("      ;\n")
            write("      ScanMasterClock %s;\n" % quoted(clock))
            write("   }\n")
        write("}\n\n")

        # procedures and macros
        write("Procedures {\n")
        write('   "load_unload" {\n')
        write('      W "_default_WFT_";\n')
        write("      Shift { V { %s=P; %s=1; " % (quoted(clock), quoted(scan_enable)))
        write(" ".join("%s=#;" % quoted(c["scan_in"]) for c in chains) + " ")
        write(" ".join("%s=#;" % quoted(c["scan_out"]) for c in chains))
        write(' "_fo"=%s; } }\n' % ("X" * len(self.fo)))
        write("   }\n")
        write('   "capture" {\n')
        write('      W "_default_WFT_";\n')
        write('      V { %s=P; "_pi"=%s; "_po"=%s; }\n' % (quoted(clock), "#" * len(self.pi), "#" * len(self.po)))
        write("   }\n")
        write("}\n\n")
        setup = "".join(setup.get(name, "0") for name in self.pi)
        write("MacroDefs {\n")
        write('   "test_setup" {\n')
        write('      W "_default_WFT_";\n')
        for _ in range(3):
            write('      V { %s=0; "_pi"=%s; "_po"=%s; }\n' % (quoted(clock), data(setup, 12), "X" * len(self.po)))
        write("   }\n")
        write("}\n\n")
        write('Pattern "_pattern_" {\n')
        write('   W "_default_WFT_";\n')
        write('   Macro "test_setup";\n')

    def annotate(self, text):
        self.out.write("   Ann {* %s *}\n" % text)

    def load_unload(self, loads, unloads):
        write = self.out.write
        write('   Call "load_unload" {\n')
        for chain, text in zip(self.chains, loads):
            write("      %s=%s;\n" % (quoted(chain["scan_in"]), data(text, 9)))
        for chain, text in zip(self.chains, unloads):
            write("      %s=%s;\n" % (quoted(chain["scan_out"]), data(text, 9)))
        write("   }\n")

    def capture(self, inputs, outputs):
        write = self.out.write
        write('   Call "capture" {\n')
        write('      "_pi"=%s;\n' % data(inputs, 9))
        write('      "_po"=%s;\n' % data(outputs, 9))
        write("   }\n")

    def vector(self, values):
        self.out.write("   V { %s }\n" % " ".join("%s=%s;" % (quoted(k), v) for k, v in values))

    def close(self):
        self.out.write("}\n")
