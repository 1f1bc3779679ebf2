source constraints/olu_bank/view.sdc
source constraints/common/drivers.sdc
