# Bad placement: the last flop of chain 0 renamed as a synchroniser's first stage
set out [$block findBTerm {scan_out[0]}]
foreach iterm [[$out getNet] getITerms] {
  set buffer [$iterm getInst]
}
set last [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
$last rename "case_sync.stage1_q"
