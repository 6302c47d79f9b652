# Port budgets
