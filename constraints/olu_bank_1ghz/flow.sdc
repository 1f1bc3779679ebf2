source constraints/olu_bank_1ghz/view.sdc
source constraints/common/drivers.sdc
