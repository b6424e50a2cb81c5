# ============================================================================
# clock_domain.tcl : clock tree of a flop's clock pin
# ============================================================================

# The clock domain of a flop: clk_axi behind the AXI clock gate, else clk.
proc clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return clk }
        if {[string match "u_clkrst.u_axi_clock_gate.*" [string map {\\ {}} [$driver getName]]]} { return clk_axi }
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set input $iterm }
        }
        if {$input eq ""} { return clk }
        set net [$input getNet]
    }
    return clk
}
